Reorder macro orientation
=========================

The first full placement of the synthesized netlist (76,708 cells, EPC 4) put the reorder macros with
their read data pins at the foot of each channel, as the macros come without a flip. Placed WNS was
-136.7 ps. The worst path ran from the transmit FIFO storage of lane 3 to the lane's nibble register,
a crossing bounded at one core_clk period::

    Startpoint: u_tx_fifo3.storage[7][65]$_DFFE_PP_ (core_clk)
    Endpoint: u_tx_lane3.nibbles[31]$_DFF_P_ (tx_clk)
      475.53 v rebuffer10969/Y (INVx13_ASAP7_75t_SL)   55.5 fF of wire
      744.11 ^ rebuffer10966/Y (INVx2_ASAP7_75t_SL)
    1038.80   data arrival time,  902.07 data required,  -136.74 slack

The layout showed the cause. The playout's read stage followed the read data pins to the channel feet,
and the transmit FIFOs followed the playout into the channels and the strip east of the row
(u_tx_fifo1 between x 248 and 271 um, y 11 and 47 um). Lane 3's nibble register ended in the south-east
corner, 240 um from its pins.

We flipped every reorder macro upside down (R180 west, MX east). The read data pins now sit at the top of
the channel, next to the playout above the row, and the address and write data pins at the foot. The pairs
still face each other across the channel. All units then stayed above the row, and the tx FIFO crossing
left the list of failing paths.

====================================  =========  =========
figure                                R0 / MY    R180 / MX
====================================  =========  =========
placed WNS (ps)                       -136.7     -103.7
placed TNS (ps)                       -4431.5    -2653.7
worst core_clk path (ps)              -69.4      -94.1
transmit FIFO crossing (ps)           -136.7     met
====================================  =========  =========

The flip moved the problem to the write side: the parser's read pointer to the request registers at
the channel foot missed by 94.1 ps (see the channel feet record). The -103.7 ps was on the transmit pins,
timed before the clock tree.
