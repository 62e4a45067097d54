Lane pin stages
===============

After the channel feet were closed, every remaining setup failure was a transmit data or frame pin
against its forwarded clock. Before the clock tree the forwarded clock tx_fclk<i> has no latency through
its output stage, while the data carry the clock-to-output of their flop, the XOR and the port buffer, so
these ends miss by about the stage delay. They can only be judged after the tree. Repair nevertheless
worked on them, and put buffers into the data stages alone::

    u_tx_lane0.u_out.rise_q[2]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
    rebuffer9452/Y (BUFx3_ASAP7_75t_SL)
    _085996_/Y (XOR2x1_ASAP7_75t_SL)
    rebuffer2416/Y (INVx3_ASAP7_75t_SL)
    rebuffer2417/Y (INVx4_ASAP7_75t_SL)
    tx_d0[2] (out)

That breaks the match between data and forwarded clock that the output stage is built for. We now give
every port a buffer (buffer_ports, and insert_buffer for scan_en and test_mode under case analysis), then
place each lane pin's DDR flops, its XOR and its port buffer in the row of the pin at the west core edge,
fix them there, and mark those cells and nets dont_touch. The receive capture flops and their input
buffers are fixed at their pins the same way. The placed WNS is now reported without the transmit pins,
which are listed apart.

======================================  =========  =========
figure                                  before     after
======================================  =========  =========
placed WNS without transmit pins (ps)   +99.6      +46.1
transmit pins before the tree (ps)      -102.8     -184.3
cells added in the transmit stages      5 buffers  none
======================================  =========  =========

A second run with the test control buffers gave +124.8 ps, which shows the spread between placements.
The transmit pin skew is not checked here. It needs the tree (insertion and the output stage within
300 ps at SS, data aimed 25 ps ahead of the clock) and extracted parasitics.
