First synthesis
===============

We synthesized the whole block at commit 19f8c15 for the slow corner (SS, 0.63 V, 100 C), with RVT,
LVT and SLVT cells allowed, every register kept under its RTL name and polarity, and the functional
constraints read. The run used ``make synth`` and took about 30 s of CPU on 8 threads.

The size hardly moves with EPC, because only the compressor is built from it. The parser, playout and
frame buffer have fixed widths.

=====  ========  =========  ==============  ==========
EPC    cells     registers  area (um2)      SLVT share
=====  ========  =========  ==============  ==========
2      71,901    19,713     38,932          2.0%
3      73,314    19,745     38,996          2.0%
4      73,295    19,778     39,004          1.7%
6      73,455    19,845     39,066          1.5%
=====  ========  =========  ==============  ==========

EPC = 2 comes nearest 50,000 cells, but only by 1,400 cells (2%). At EPC = 4 the cells split as
follows:

=====================  ======  ==========
group                  cells   area (um2)
=====================  ======  ==========
flip-flops             19,778  5,768
inverters, buffers     19,909  890
other logic            33,591  4,138
clock gates, ties      7       (small)
SRAM macros            10      28,207
=====================  ======  ==========

Almost every flop has an inverter, because the ASAP7 flops that have a scan twin give QN alone and the
registers keep their polarity for the equivalence and RTL checks. The eight crossing FIFOs hold about
8,900 of the flops.

Timing
------

The synthesis estimate met the 941.2 ps period with 1 ps to spare. A timing of the netlist with ideal
clocks and no wires (OpenSTA, SS Liberty, func constraints with derates and uncertainty) gave these
worst core_clk endpoints per unit::

    u_ul_framebuf.ul_axis_tkeep[0]            +13.9 ps   from ul_axis_tready, 380 ps input delay,
                                                         an INVx6 with a fanout of 256, 8 levels
    u_downlink.u_parser.u_classify            +96.3 ps   symbol-distance arithmetic, about 20 adder cells
    every other unit                         > +100 ps

No path is far over the period, but the ul_axis_tready path will not survive placement with its fanout.
The transmit pins are not judged here, since the forwarded clocks only have a latency once clocks are
propagated.

Equivalence
-----------

The equivalence check proved the netlist equal to the RTL in 27 s, with the synthesis stages as hints
and every clock listed. The RTL reference has two reads past the end of an array
(``fhp_ul_compress.sv`` line 302 and ``fhp_counters.sv`` line 96), so its unknown values may take any
value in the netlist.

We tried the placed-netlist check before a layout existed, on a copy of this netlist with every rising
flop swapped for SDFHx and stitched into one chain to ``scan_out[0]``. With ``scan_en`` held at 0 and
``scan_out`` taken off both sides it passed in about 20 s. The same copy with one transmit XOR2 turned
into an XNOR2 was found not equivalent. An earlier attempt compared a netlist with a reference made
from newer RTL and stopped undecided when its time ran out. The make rules now build the reference from
the same sources as the netlist.

The first scan-stitched placement (16 chains, 6,142 tap cells, which the check leaves out) then passed
against the RTL that it was synthesized from in 22 s, and against its own synthesized netlist in 66 s.

Not checked
-----------

- Setup with wires and a clock tree, hold, and the transmit pin window.
