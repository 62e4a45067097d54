Transmit storage gating trial
=============================

Release 1.1 writes the receive FIFO storage through a clock gate per entry. Whether the transmit FIFOs
get the same gates was decided from a trial clock tree before the RTL was frozen, because the transmit
FIFOs sit on the longest core_clk branch and release 1.0 left only 24.2 ps of the 350 ps insertion
limit. The two variants differ only in the top parameter ``TX_FIFO_GATED``: 1 gives 16 gates on
core_clk for each transmit FIFO, 0 keeps the hold multiplexer on every storage bit as in 1.0.

Both variants were taken through the same flow from the RTL of commit 4d51d68 with the synthesis and
floorplan of 5339fd5. The gated one is the main build at 8 threads, the ungated one a separate
checkout with ``TX_FIFO_GATED`` set to 0 at 4 threads. Release 1.0 (f75237c) was taken to the
clock-tree stage once more as the reference.

Clock-tree stage
----------------

Latest core_clk arrival at a register clock pin, SS, after ``clock_tree_synthesis``. The first
column estimates the wires as the flow's clock wires (M5 resistance); the second uses the kit's
extraction rules, which follow the routed figures more closely.

==================  =========  =======================  ====================
core_clk, SS (ps)   cells      estimate, M5 clock wire  estimate, rules
==================  =========  =======================  ====================
release 1.0         72,551     368.8                    292.9
1.1 ungated         60,778     381.5                    287.4
1.1 gated           51,196     362.6                    277.6
==================  =========  =======================  ====================

In the gated tree the transmit storage is no longer the only late branch: the latest pins are spread
over every core_clk unit within 20 ps (transmit FIFO 0 362.6 ps, reorder request registers 362.3 ps,
receive FIFO 3 353.5 ps with the M5 estimate). A gate stage replaces one buffer level rather than adding
one, since each gate drives a sub-tree of its own 66 flops.

Routed layout
-------------

``make clock-check`` on each routed layout with the flow's own extraction:

=================  ========  =========  =========  =========  ===========
Variant            core_clk  SS         FF         tx_clk SS  output stage
                   skew SS   insertion  insertion  insertion  worst, SS
=================  ========  =========  =========  =========  ===========
1.1 ungated        22.2      336.7      229.0      151.5      244.9
1.1 gated          25.8      321.2      216.2      159.1      256.5
=================  ========  =========  =========  =========  ===========

FF skew is 19.7 ps ungated and 22.0 ps gated; tx_clk skew stays under 37 ps in both. The gated variant
meets 350 ps with 28.8 ps to spare, 15.5 ps more than the ungated one, so the transmit storage is gated
in release 1.1. The sign-off figures of the released layout are in its run record.

The released layout (commit 625a2a4) also holds the pin order of release 1.0, which moves core_clk on
the east edge. On the parasitics of sign-off run signoff-05 its core_clk tree has 19.9 ps of skew and
335.8 ps of insertion at SS, and 23.2 ps and 229.9 ps at FF (``runs/lane_table.rst``).
