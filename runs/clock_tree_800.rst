core_clk tree trial at 800 ps
=============================

The speed survey at 800 ps found the core_clk tree 370 to 380 ps deep on the global-route estimate, against
the 350 ps insertion bound of the sign-off clock check, the reorder SRAMs clocked 125 ps ahead of their
request registers, and the paths between the downlink units losing 18 to 22 ps to the derates because they
part three buffers below the port. We rebuilt core_clk in the clock tree stage as a trunk with a first split
that keeps the downlink units on one branch, and gave the reorder SRAM clocks a branch of their own. The
tx_clk and receive trees are left exactly as the tree builder makes them.

All runs start from a copy of the placed database of the main build at commit 9396a35 (sha256 3b248d8a...).
The baseline is that build's own clock-tree and global-route databases, and a rerun of the released
``flow/cts.tcl`` on the same copy gave a byte-identical clock-tree database. The stages ran in the router
with 4 threads, with ``ROUTE_DIR`` in a scratch folder of each run, and were timed with
``flow/survey_timing.tcl`` and ``scripts/survey_families.py`` as in the speed survey. The run folders are:

=============  ==============================================================================================
Run            What changed against the baseline
=============  ==============================================================================================
``baseline``   the main build (``build/route`` of 9396a35), copied; ``base_built`` reruns its tree stage and
               also saves the database before the stage's repair
``trial1``     trunk with a downlink tap and a tap for the rest, own SRAM branch (macros 0 and 1 were hung
               on the wrong end by a name match, so its SRAM figures do not count)
``trial2``     as trial1, fixed, with a lead buffer ahead of the downlink tap
``trial3``     as trial2 without the lead buffer
``trial4``     as trial3 with the register file on the downlink tap
``final``      trial4 written out as the proposed ``flow/cts.tcl``, through routing and the clock check;
               ``final_built`` is the same stage saving the database before repair
``trial5``     ``final`` with ``repair_timing -setup -setup_margin 30`` in the tree stage, through routing
=============  ==============================================================================================

How the tree is built
---------------------

The tree builder still builds every clock first, so the tx_clk and receive trees and the lane pin stages come
out as before. Its core_clk tree is then taken out again: every buffer below the core_clk port, behind the
clock gates too, is removed and its loads put back on its input net. A BUFx24 root buffer at the east port
drives two BUFx24 taps, each placed halfway from the root to the middle of its registers (a clock gate
weighs as much as the registers behind it). One tap takes the parser, classifier, reorder buffer and
playout (``u_downlink``) with the register file (``u_regs``), the other everything else. The trees behind
the 69 core_clk clock gates are built first and the two taps' trees after them, with BUFx12f to BUFx24 on
the levels above the leaves. The root buffer sits at the port and the tree builder places each tap's own
first buffer near the middle of the logic, which makes the trunk.

Three things did not work on the way. The first two were seen in an interactive router session on the same
placed copy, before the runs above:

- With ``-clk_nets`` naming the taps and the gated nets in one call, the builder treats each clock gate as a
  plain sink and does not balance the trees behind them: the core_clk registers spread from 248 to 407 ps
  (middles at SS). Building the gated nets in a call of their own first brought that to 15 ps inside each
  branch.
- The reorder SRAM buffers stand 20 to 165 um from their clock pins (macros 2 to 7 have theirs in the east
  strip, 0 and 1 at the top of their channel). As sinks of the downlink tree they held it back by about 90
  ps and still spread the SRAM clocks over 100 ps. On the root net directly, their wires slowed every
  register by 55 ps. They now hang on a branch of five BUFx24 from a buffer beside the root, along the rows
  to macros 0 and 1 and down the east strip to macros 2 to 7, which is not built by the tree builder.
- A lead buffer ahead of the downlink tap (trial2) evened the two branches after the tree but left the
  downlink branch 15 ps late on the global-route estimate, with a spread of 48.7 ps at FF. It was dropped.

Moving the register file onto the downlink tap (trial4 against trial3) took the global-route spread at FF
from 40.9 to 32.4 ps, and cut what registers to parser lost before repair from 17.5 to 7.6 ps
(``trial3_built`` reran trial3's tree stage to save the database before repair).

Clock figures
-------------

core_clk at the 14,218 register clock pins (SRAMs and clock gates left out), derates included, in ps. The
routed rows come from ``scripts/clock_tree_check.tcl`` as ``make clock-check`` runs it, with its own
extraction of each run's ``final.def`` (the baseline's is the main build's).

==========================================  =============  =============  =============
Figure                                      baseline       final          trial5
==========================================  =============  =============  =============
tree stage, SS earliest / latest / spread   279.7 / 354.5  243.6 / 306.7  243.6 / 306.6
                                            / 23.5         / 17.5         / 17.5
tree stage, FF earliest / latest / spread   183.8 / 237.1  163.4 / 212.4  163.4 / 213.2
                                            / 23.5         / 21.4         / 22.3
global route, SS latest / spread            379.7 / 37.1   325.5 / 23.5   325.4 / 26.8
global route, FF latest / spread            268.4 / 44.5   228.8 / 30.0   231.9 / 34.1
routed, SS insertion / skew                 351.5 / 29.1   302.5 / 17.6   303.2 / 19.0
routed, FF insertion / skew                 243.7 / 30.8   210.8 / 19.6   211.2 / 20.0
reorder SRAM clocks, tree stage, SS late    244 to 337     193 to 277     193 to 277
core_clk tree buffers (area)                788 (144 um2)  963 (248 um2)  963 (248 um2)
hold buffers, tree stage / global route     1,608 / 2,608  1,887 / 2,482  1,924 / 2,531
design area after global route              39,504 um2     39,645 um2     39,618 um2
==========================================  =============  =============  =============

The routed baseline fails the clock check's insertion bound (351.5 ps against 350). Of the trial's 963
buffers, 719 are BUFx12f: the trees behind the gates, built by name, took larger cells than the stock
build (280 BUFx4 and 238 BUFx6f there).

The tx_clk and receive trees are the same cells, masters, places and nets as in the baseline after the tree
stage (a line-by-line compare of both databases). Routed, the tx_clk figures moved by what the wires around
them changed: skew 33.7 to 33.9 ps, insertion 145.4 to 145.5 ps and the four output stages 236.6, 235.0,
233.3 and 234.6 ps to 236.7, 235.5, 233.3 and 234.9 ps at SS in ``final``.

Families
--------

Worst setup slack at SS in ps. "Before repair" is the tree stage's database before ``repair_timing``
(``base_built`` and ``final_built``), which shows what the tree alone gives.

===============================  ======  ======  ======  ======  ======  ======  ======  ======
Family                           before repair   tree stage      global route    trial5
-------------------------------  --------------  --------------  --------------  --------------
\                                base    final   base    final   base    final   tree    GR
===============================  ======  ======  ======  ======  ======  ======  ======  ======
reorder -> reorder sram          -39.3   32.1    -0.3    74.0    132.4   108.1   57.8    145.4
reorder sram -> playout          161.8   219.8   160.3   187.3   126.2   194.6   218.8   233.3
port dl_axis_tvalid -> parser    123.9   132.6   82.3    66.6    46.7    11.7    86.9    8.9
port ul_axis_tready -> framebuf  71.2    79.7    40.9    26.5    35.7    21.9    29.5    12.8
classifier -> classifier         61.0    70.5    60.6    9.7     58.8    86.0
parser -> classifier             62.8    88.3    54.6    18.7    50.8    114.5
parser -> parser                 76.3    84.4    63.9    26.4    59.5    75.1
reorder -> reorder               83.0    109.2   89.3    49.4    54.6    92.5
parser -> reorder                89.4    102.3   82.4    45.9    55.6    93.4
playout -> playout               80.4    80.6    75.3    34.0    79.2    115.3
registers -> parser              83.3    75.7    83.2    43.6    95.8    125.1
registers -> compressor          139.2   112.7   130.7   89.3    125.1   97.4
symtime -> reorder               130.9   106.3   149.7   92.4    162.8   105.5
framebuf -> ul_axis_tvalid       147.0   115.0   148.4   125.9   152.0   131.8
===============================  ======  ======  ======  ======  ======  ======  ======  ======

Before repair the tree lifts the reorder SRAM family from -39.3 to +32.1 ps and the downlink families by up to
26 ps. The families that lose most are those that now cross the first split (registers to compressor, symtime
to reorder, framebuf to its output port), by 25 to 32 ps, and each keeps 106 ps or more. The SRAM read cycle
keeps 187.3 ps after the tree and 194.6 ps after global route.

After the stages' repairs the comparison no longer shows the tree alone. The tree stage's setup repair sized
12,607 cells for slack and area (14,014 in the baseline), but with the baseline's -39 ps gone it gave back
slack on paths that met: the routed layout has 2,726 LVT cells against 3,993. Most families end the tree stage
10 to 50 ps lower than in the baseline and recover part of it after global route. The MAC inputs lose most.
Global route pads ``dl_axis_tvalid`` with four hold buffers (130 ps) on its way to ``beat_bytes``. The
reference register of the port budgets is now a playout register behind the playout clock gate, where the
baseline's was a parser register beside the capture flops. We did not trace the hold padding further. The
path after global route::

    Startpoint: dl_axis_tvalid (input port clocked by core_clk)
    Endpoint: u_downlink.u_parser.beat_bytes[3]$_DFFE_PP_
       2.3  305.4 ^ u_downlink.u_playout.sample[0]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
     380.0  685.4 v input external delay
      30.2  717.6 v hold14313/Y (BUFx2_ASAP7_75t_R)
      31.3  946.1 v hold13035/Y (BUFx2_ASAP7_75t_R)
      28.6  974.7 v hold13559/Y (BUFx2_ASAP7_75t_R)
      39.2 1013.9 v hold13560/Y (BUFx4_ASAP7_75t_R)
             11.7   slack (MET)

Routed, ``final`` ends at -1.0 ps of setup on that family (``beat_bytes[11]``), where the baseline ends at
+2.5 ps on ``ul_axis_tready``. With the same tree and a 30 ps setup margin in the tree stage's repair
(trial5, whose setup repair was taken back whole), the routed layout ends at +6.1 ps, again on
``dl_axis_tvalid``.

Derates
-------

Derate lost on the worst path of each family after the tree, at SS, as defined in the speed survey:

=============================  ========  =====  =====================================
Family                         baseline  final  common point in final
=============================  ========  =====  =====================================
parser -> classifier           22.3      3.7    ``clkbuf_4_4__f_core_clock_downlink``
playout -> playout             11.9      3.7    ``clkbuf_4_4__f_core_clock_downlink``
classifier -> parser           22.4      5.5    ``clkbuf_3_3_0_core_clock_downlink``
reorder -> reorder             22.4      9.5    ``clkbuf_2_1_0_core_clock_downlink``
parser -> reorder              18.1      16.6   ``clkbuf_0_core_clock_downlink``
playout -> reorder             22.4      16.6   ``clkbuf_0_core_clock_downlink``
reorder -> parser              22.2      16.8   ``clkbuf_0_core_clock_downlink``
parser -> parser               22.1      16.7   ``clkbuf_0_core_clock_downlink``
playout -> parser              8.3       16.7   ``clkbuf_0_core_clock_downlink``
registers -> parser            17.9      16.3   ``clkbuf_0_core_clock_downlink``
reorder -> reorder sram        18.4      23.4   ``core_clock_root_buf``
=============================  ========  =====  =====================================

Most paths among the parser, reorder buffer and playout now part at the tree builder's first buffer under the
downlink tap and lose 16 to 17 ps, where they lost 18 to 22. Those that part lower lose 4 to 10 ps, but
playout to parser, which parted low in the baseline, loses twice as much. The reorder SRAM branch shares only
the root with its registers, so that family loses 5 ps more than before.

Hold
----

After each repair every hold family keeps at least +5 ps at FF: the worst are framebuf to framebuf, 5.6 ps
after the tree and 6.7 ps after global route (baseline 5.6 and 6.9 ps on other families). The stage
reports read 5.6 and 5.4 ps with the repairs' extra 20 ps at the SRAM clock pins. Routed, the hold round
on extracted wires starts from -14.9 ps (baseline +2.1 ps), at the inputs of reorder macros 0 and 1, and
adds 3,301 functional and 750 shift-mode hold buffers (baseline 3,183 and 280). It ends at +13.0 ps.

What was not checked
--------------------

- The routed ``final`` layout misses setup by 1.0 ps at SS on ``dl_axis_tvalid``. The MAC input budgets
  against the mean arrival, and which register the budgets take as reference, need a decision before the
  tree can land. An input register stage on dl_axis (the survey's change for that family) would remove it.
- The family slacks after repair depend on whether the repair's global sizing is kept or taken back. One
  placement seed and one run per setting, and trial5 only shows that a margin changes the outcome.
- The extra shift-mode hold buffers at the routed stage were not traced.
- No sign-off run, no lane table (only the clock check's output stage figures), no equivalence check of
  the netlist with the new tree, no TT corner, and the survey timing leaves shift mode out.
- The tree builder's first buffer under each tap was left where it puts it. The tap share of 0.5 and the
  SRAM branch places were set once and not varied.
