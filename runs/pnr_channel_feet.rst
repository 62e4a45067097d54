Closed channel feet
===================

With the reorder macros flipped, the worst core_clk paths ran from the parser's record queue to the
request registers of the reorder macros::

    u_downlink.u_parser.read_pointer[1] -> u_downlink.u_parser.dl_axis_tready   -94.14
    u_downlink.u_parser.read_pointer[0] -> u_downlink.u_reorder.req_addr[14]    -85.29
    u_downlink.u_parser.read_pointer[1] -> u_downlink.u_reorder.req_wd[120]     -44.83

The request registers had followed the address and write data pins to the foot of each channel, about
150 um below the parser. Their path into the register carries the queue read and the write multiplexers
over that distance, while the path from the register to the macro has 50 ps of setup to meet and over
700 ps to spare. Wire length alone keeps a register beside the one pin that it drives.

We closed the lower part of each channel to cells, leaving the top 40 um open (rows, taps and a hard
blockage removed below that line, a 50% density limit above it). The request registers then sit at the
channel top and drive the long wire to the pins in the relaxed cycle.

===================================  ==========  ==========
figure                               open        closed
===================================  ==========  ==========
worst core_clk path (ps)             -94.1       +99.6
placed TNS, all ends (ps)            -2653.7     -1850.2
===================================  ==========  ==========

The remaining failures were the transmit pins, timed before the tree (see the lane pin stages record).

A first attempt put only a blockage over the feet. tapcell had already placed end caps there, and
check_placement stopped on fixed cells under a blockage (DPL-0033). The rows in the closed part are now
removed, which the sign-off tap rule also needs: with taps removed but rows kept, `signoff run --early`
found 19.762% of the rows over 30 um from a tap (limit 2%); with the rows removed it passes.
