Clock trees
===========

The first tree was built with every register, macro and lane pin flop left to the tree builder. Two
parts of it did not hold.

The SRAM clock pins sit at the closed foot of the reorder channels, about 160 um from the nearest row.
The tree builder drove them straight from a leaf, with edges near 490 ps at the pins. Disconnecting them
before the tree and hanging a copy of the nearest leaf buffer on the register tree afterwards made it
worse: the copies stood 170 um from their driver, and the SRAMs were clocked 280 ps after their
registers, which cost 2,612 hold buffers on the SRAM inputs::

    548.77 network latency u_downlink.u_reorder.g_macro[2].u_sram.u_macro/clk
    -223.199 | u_downlink.u_reorder.g_macro\[2\].u_sram.u_macro/wd_in[1]   (hold, fast)

We now give each SRAM its own BUFx16f before the tree is built, mark it dont_touch and let the tree
balance it as one sink. The SRAMs then land about 50 ps ahead of the registers around them, which the
register to SRAM paths can afford. A try at clocking them earlier still, by moving each SRAM buffer two
levels up the tree, loaded the upper nets with long wires and spread the core_clk registers over 120 ps,
so it was dropped.

The transmit output stage missed its pin window on both sides: setup -13.6 ps and hold -7.5 ps, with 343
ps from the tx_clk edge to the pin at SS. The data and the forwarded clock pass the same cells, but can
switch through opposite edges and the other XOR input, and the timer takes the worst of both. The twelve
output flops of a lane now hang on one buffer of their own, moved up to the net that drives the tx_clk
leaves, and the flops, XORs and port buffers take the SLVT cells of the same footprints in every lane.
The receive capture flops got the same kind of lane buffer for hold margin.

======================================  ========  ========
transmit figures (SS, estimates)        before    after
======================================  ========  ========
tx_clk edge to pin (ps)                 343.1     255.6
worst pin setup slack (ps)              -13.6     +4.6
worst pin hold slack (ps)               -7.5      +28.2
======================================  ========  ========

The lane buffer sits about 40 ps ahead of the other tx_clk flops, so the scan path from an output flop to
the next flop of its chain missed hold by 10 ps on a dont_touch net. Each such scan input now gets a
buffer of its own beside the flop, which hold repair can pad.

Clock figures on the final routed layout from our own extraction (make clock-check), EPC 2 netlist:

======  ========  ============  =======  =====
corner  clock     figure        ps       limit
======  ========  ============  =======  =====
slow    core_clk  skew          33.2     80
slow    core_clk  insertion     332.9    350
slow    tx_clk    skew          35.5     80
slow    tx_clk    insertion     151.5    350
slow    tx_fclk*  output stage  244.3    300
fast    core_clk  skew          35.1     80
fast    core_clk  insertion     237.8    350
fast    tx_clk    skew          25.5     80
======  ========  ============  =======  =====

The core_clk insertion leaves 17 ps at SS. The tree is seven to eleven levels deep from a port on the east
edge, and a tighter -max_skew of 25 ps made it longer (up to 345 ps inside the tree builder). The skew
figure leaves the SRAMs out. Their clock edges reach about 210 ps at the fast corner over the long
channel wire, which the sign-off clock check accepted. The triple-width rule that we gave those nets was
tapered back to the default width by the router over their whole length.
