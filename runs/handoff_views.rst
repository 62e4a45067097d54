Hand-off views of the routed block
==================================

Release 1.4 views
-----------------

Release 1.4 gates three core ports with the core reset and every transmit pin with the transmit reset, so
the views gain combinational arcs from ``core_rst_n`` (to ``ul_axis_tvalid``, ``dl_axis_tready`` and
``reg_ack``) and from ``tx_rst_n`` (to the 24 transmit pins). The port sweep writes their tables from the
block's own timing, counted from the driver's input, and counts a clock-to-output arc only on paths from a
register. ``make handoff-check`` compares every such arc, and a tenth damaged view (``through_raised``, the
early arc from ``core_rst_n`` to ``ul_axis_tvalid`` 3 ps later) must fail it. In run signoff-12 every
timed and combinational arc lay within 0.16 ps (func, 1,564 arcs) and 0.02 ps (shift, 1,588 arcs) of the
block, and the block in the router's timer within 0.43 ps of sign-off's (the same in signoff-13). The
sweep constraints also carry the block's false path from the transmit reset synchroniser through the pin
gates, so the transmit pins' clock-to-output arcs come from the output flops alone. Cause and fix are in
the record of release 1.4. The sections below describe the views of release 1.1.1, on which the form of the check is
built.

Release 1.1.1 views
-------------------

Release 1.1.1 hands off the layout of release 1.1 (commit 625a2a4) with new timing views. The views are
committed in ``views/`` and sign-off compares them with the ones that ``make handoff`` builds
(``[[rebuilt]]`` in the sign-off configuration). Each file opens with the mark ``written by make handoff
from the routed layout whose final.def has sha256 44ba9da2...``, the DEF of 625a2a4.

========================================  =========  ==========================================================
File                                      Bytes      Made from
========================================  =========  ==========================================================
``views/sennar_fhp.lef``                  109,507    abstract of final.odb, reserved M7 tracks cut out
``views/sennar_fhp_func_SS.lib``, TT, FF  1,810,065  writer's view of the func constraints, data pins' tables
                                                     rewritten (below)
``views/sennar_fhp_shift_SS.lib``, FF     1,829,522  the same from the shift constraints, scan enable free
========================================  =========  ==========================================================

The GDS, netlist and SPEF stay build outputs (run handoff-02):

=============================  ===========  ================================================================
File in build/handoff          Bytes        sha256
=============================  ===========  ================================================================
``sennar_fhp.gds``             134,488,016  aec8ac7e6a2a26331f206b98d19d7144b9e461b5c2312835dbea529185757e05
``sennar_fhp.v``               8,976,415    0f105df7d8e85f9e0861abfe96e002ecc252b1604601ed38fa5f7095ce90297a
``sennar_fhp_SS.spef``         120,522,636  975896779833cddd1ee3692d508fc45ebeba4e6225915cd40d7059acd1155894
``sennar_fhp_FF.spef``         120,522,636  f06c207a94bfa96bc584ee4676f494cac58232edd0e718d6a5ca202cc22a37d0
=============================  ===========  ================================================================

The GDS differs from a rebuild only in the dates of its BGNLIB and BGNSTR records; ``make
layout-compare`` zeroes them and compares the rest record by record.

Cause of the 1.1 miss
~~~~~~~~~~~~~~~~~~~~~

The release 1.1 check looked each arc up at the slew that the block's own session computes at the pin,
with sign-off's driver on the pin's RC network. A chip computes that slew itself, from its driver and the
pin capacitance of the view taken as a lumped load, and adds its own driver delay. On ``dl_axis_tdata[0]``
(13.0 fF behind 8 ps of wire) the lumped load gives 24.6 ps of driver delay and a 55.6 ps slew at SS,
against 22.1 ps and 60.7 ps on the RC network. The view writer characterises each pin with an ideal ramp
as well, and its setup table at a 40 ps slew was 2.5 ps off a ramp of 40 ps on the same network. Its
session also timed the inputs of a gate that carry one signal as switching together, which sign-off's
timer does not (tools notes). Timed as a chip times them, against the block timed as sign-off times it,
the writer's views were off on most long pins, not on ``dl_axis_tdata[0]`` alone (run handoff-02, every
timed pin of the func views):

======  =============  =========  ===============================  =================
Corner  Arcs compared  Over 1 ps  Worst (pin)                      After the rewrite
======  =============  =========  ===============================  =================
SS      1,456          354        13.25 (``dl_axis_tdata[41]``)    0.69
TT      1,456          350        12.33 (``ul_axis_tready``)       0.52
FF      1,456          348        10.07 (``ul_axis_tready``)       0.45
======  =============  =========  ===============================  =================

By pin group at SS the writer's views were off by up to 13.25 ps on the MAC pins, 13.16 on the resets, 6.03
on the scan pins, 5.82 on the register pins, 1.02 on the symbol-time pins, 0.30 on the transmit lanes and
0.07 on the receive lanes. Their clock tree paths were exact. The arcs that failed the 1.1 check, in ps
(setup and hold with the clock's rising edge, counted from the driver's input):

======  =====  ========  ========  ==============  ==========  =========  ==========
Corner  Arc    Pin edge  Block     Writer's view   Difference  Rewritten  Difference
======  =====  ========  ========  ==============  ==========  =========  ==========
SS      setup  rise      -55.74    -51.46          4.28        -55.74     0.00
SS      setup  fall      -52.47    -47.86          4.61        -52.47     0.00
SS      hold   rise      139.20    135.40          -3.80       139.20     0.00
SS      hold   fall      156.59    152.64          -3.95       156.58     -0.00
TT      setup  rise      -69.78    -65.44          4.34        -69.78     0.00
TT      setup  fall      -69.92    -65.28          4.64        -69.92     -0.00
TT      hold   rise      128.68    124.83          -3.86       128.68     -0.00
TT      hold   fall      142.91    138.93          -3.98       142.91     -0.00
FF      setup  rise      -76.18    -72.31          3.87        -76.18     0.00
FF      setup  fall      -77.73    -73.34          4.39        -77.74     -0.00
FF      hold   rise      125.77    122.31          -3.46       125.77     0.00
FF      hold   fall      137.98    134.12          -3.86       137.98     -0.00
======  =====  ========  ========  ==============  ==========  =========  ==========

The hand-off extraction had a second fault. The technology LEF gives the cut layers no resistance that
the extractor reads, so the hand-off SPEF held 11.3 Mohm of net resistance in all against 22.1 Mohm in
sign-off's. ``flow/handoff_extract.tcl`` now gives each cut layer the platform's resistance per via
(``setRC.tcl``, V9 as V8), and the total is 22,141,372 ohm in both files. The receive figures of the chip
lane check moved by about 5 ps with it (``runs/chip_lane_check.rst``).

How the views are made
~~~~~~~~~~~~~~~~~~~~~~

For each mode and corner, in a session of its own:

1. The writer's view from the mode's views constraints, the layout and the corner's SPEF
   (``build/handoff/raw``).
2. A chip session reads that view in a top with every pin on a port (``scripts/chip_top.py``) and drives
   each data pin with sign-off's ``BUFx4_ASAP7_75t_R`` under 0, 5, 10, 20, 40 and 80 fF of added chip wire.
   It records the driver delay and the slew at the pin.
3. A block session times the same pins on the layout with the same driver and added loads, the clock pins
   at 0 to 320 ps of slew, and every output at 0.5 to 64 fF of load (``scripts/port_arcs.tcl``).
4. ``scripts/liberty_tables.py`` writes each setup and hold table of a data pin as the block's figure less
   the chip's driver delay, indexed by the clock pin's slew and the slew that the chip session found at the
   pin, and each clock-to-output table and output slew against the clock's slew and the chip's load. The
   clock pins' tree delays, pulse widths and periods and all pin capacitances stay as the writer gave them.

A chip that drives a pin with sign-off's driver therefore reads the block's own figure at an index point.
Setup and hold tables carry the block's 5% derates and no uncertainty, delays carry no derate, as before.
The shift views leave ``scan_en`` free and give it the 3 ns tester budget against every clock, so they
carry its setup and hold arcs (12 more than the func views).

Liberty check
~~~~~~~~~~~~~

``make handoff-check`` times every pin that has an arc in the view, in a chip session on the view and in a
block session on the layout, with the same constraints (``scripts/view_arcs.sdc``: ideal clock edges, each
data pin launched at zero against its own clocks, sign-off's driver and 4 fF load, the block's derates), and
compares setup and hold for each pin edge and clock edge, and the late and early delay for each output edge.
It also holds each clock pin's earliest and latest tree path to the block's clock latency without derates.
Both sessions run in the router's timer with joint inputs off (``tools/timer.tcl``), and the block session
runs again in sign-off's timer on the DEF at func SS and FF. Run handoff-02 (commit 2be670e, layout of
625a2a4), worst difference in ps:

======  ======  =====  ====  ====  ======  ====  =====  ======  =====  =====  =====
View    Trees   MAC    Rx    Tx    Symbol  Scan  Reg.   Resets  Arcs   Pins   Worst
======  ======  =====  ====  ====  ======  ====  =====  ======  =====  =====  =====
func    0.00    0.00   0.00  0.00  0.00    0.69  0.00   0.03    1,456  340    0.69
shift   0.00    0.00   0.00  0.00  0.00    0.69  0.00   0.00    1,480  341    0.69
======  ======  =====  ====  ====  ======  ====  =====  ======  =====  =====  =====

Both rows are SS; TT gave 0.52 ps and FF 0.45 ps in both modes. The worst arcs are early delays of
``scan_out[7]`` and ``scan_out[4]`` (0.69 and 0.44 ps on 406 and 395 ps). The block session in sign-off's
timer agreed with the router's within 0.22 ps at SS and 0.23 ps at FF on all 1,456 arcs, so every arc of the
views lies within 0.92 ps of sign-off's timing. The pins compared are the 6 clock pins, 150 MAC, 20 receive
lane, 24 transmit lane (forwarded clocks included), 25 symbol time, 32 scan (33 with ``scan_en`` in shift),
77 register and 6 reset pins. Pins with no arc in the view are listed with their timing groups in
``build/handoff/raw/ports_*.tsv``: ``reg_addr[0]`` and ``reg_addr[1]`` (unread), ``test_mode``, and
``scan_en`` in func (held by case analysis). The register and reset pins carry setup arcs only, because
their constraints bound them by a maximum delay and take no hold. The clock pins' pulse widths and periods
are the writer's and are not compared, because the block's timer reports a pulse-width slack at each sink
and no figure at the port of the same kind. The router's sessions took about 20 s a view, sign-off's about
nine minutes.

``make handoff-check-cases`` judged every case (run handoff-02)::

    lef_clean: pass: PASS: build/handoff/sennar_fhp.lef matches build/handoff/layout/final.def
    lef_whole: fail: FAIL M7: 1429 reserved tracks of 4286, ..., 1 obstructions, 1429 on a reserved track
    pin_moved: fail: FAIL pins: 346 in the DEF, 346 in the LEF, 0 missing, 0 extra, 1 with other shapes
    supply_m8: fail: FAIL pins: 346 in the DEF, 346 in the LEF, 0 missing, 0 extra, 2 with other shapes
    no_m7: fail: FAIL M7: 0 obstructions and pin shapes, 21849 metal shapes of the layout, 21849 of them uncovered
    lib_clean: pass: PASS: 1456 arcs of 340 pins within 1.0 ps of the block's timing (worst 0.69 ps)
    lib_fast: fail: FAIL: 1456 arcs ..., 1418 differ by more than 1.0 ps (worst 535.44 ps)
    lib_writer: fail: FAIL: 1456 arcs ..., 354 differ by more than 1.0 ps (worst 13.25 ps)
    arc_raised: fail: FAIL: 1456 arcs ..., 1 differ by more than 1.0 ps (worst 3.00 ps)
    index_shifted: fail: FAIL: 1456 arcs ..., 1 differ by more than 1.0 ps (worst 7.08 ps)
    tree_raised: fail: FAIL: 1456 arcs ..., 1 differ by more than 1.0 ps (worst 3.00 ps)
    hand-off checks: both clean views pass and 9 damaged views fail

The same nine damaged views are ``[[fault]]`` entries with ``release = true``, so that a release run plants
each in a copy of the build and sees ``make handoff-check-lef`` or ``make handoff-check-liberty`` fail.

Not covered in 1.1.1
~~~~~~~~~~~~~~~~~~~~

- The chip session runs in the router's timer only, so a fault in its reading of a view would not show.
  It reads the view exactly at an index point for sign-off's driver; another driver or chip wire reads
  between points.
- Clock pins: pulse widths and periods are the writer's, not compared. Sign-off's timer times the block
  session of the func views at SS and FF only.
- Transmit skew at the chip is 8.0 to 14.4 ps above the block's table, because a view has no common clock path
  to take the derate off (``runs/chip_lane_check.rst``).
- Antenna data, the SRAMs' layout in the GDS, and typical-only SRAM views, as before.

Release 1.0 and 1.1 views
-------------------------

The views were made again on the signed-off layout of commit f80082c, from a clean checkout, with
``make handoff handoff-check PNR_THREADS=4``: the LEF check passed, and the Liberty views agreed with the
block's own timing within 0.59 ps at SS, 0.47 ps at TT and 0.35 ps at FF (88 arcs a corner). The tables
below are from the first layout.

We made the chip's views of Sennar-FHP from the routed layout of commit 0909df0 (build/route as
``make route`` left it, with its GDS newer than its database). The rules are in ``mk/handoff.mk``. Because
the Makefile did not include that file yet, the runs were ``make -f Makefile -f mk/handoff.mk TARGET
PNR_THREADS=4`` for ``handoff``, ``handoff-check`` and ``handoff-check-cases``. ``make handoff`` copies the
layout into build/handoff/layout first, so that a route run which starts meanwhile cannot mix two layouts
in the views. On four threads the views took 4 min 37 s, the checks 1 min 17 s and the damaged cases
2 min 9 s.

Views
-----

.. list-table::
   :header-rows: 1

   * - File in build/handoff
     - Bytes
     - Made from
   * - ``sennar_fhp.gds``
     - 159,504,944
     - copy of final.gds (filled, SRAMs as their abstracts)
   * - ``sennar_fhp.lef``
     - 108,888
     - abstract of final.odb, reserved M7 tracks cut out of the M7 obstruction
   * - ``sennar_fhp.v``
     - 11,384,128
     - ``write_verilog`` of final.odb with the fillers left out, scan ports included
   * - ``sennar_fhp_SS.spef``, ``sennar_fhp_FF.spef``
     - 143,850,530 each
     - OpenROAD ``extract_parasitics`` on final.def with the platform's rcx_patterns.rules
   * - ``sennar_fhp_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - 960,571, 983,518, 974,682
     - ``write_timing_model``, one corner a session, from ``constraints/sennar_fhp_views.sdc``
   * - ``constraints/``
     - 4 files
     - the func and shift SDCs with the files they source, the clock arrival written in

The rules file holds one extraction model (``DensityModel 0``), which sign-off takes for every corner
(``signoff help timing``), so the SS and FF files hold the same extraction and the TT views read the SS
file. The router's own extraction of the same layout gave 13.7% more net capacitance at the median (2.3%
at the 5th percentile, 41.6% at the 95th, 98.0 pF against 89.4 pF in all), so the hand-off parasitics
come from OpenROAD, as sign-off's do.

LEF abstract
------------

We first tried the router's abstract with obstructions drawn from the shapes, on an earlier layout (the
work tree that became commit 1b55663). It copies the block's own routing blockages on the reserved tracks
into the obstructions. With those taken out of the database, its default bloat still put obstructions on
reserved tracks 22,953 times, because merged shapes close over the 0.096 um channel between the wires on
either side of a reserved track. With no bloat it wrote 124 MB, and in both cases it left out the 192 M7
supply straps, so the chip could have routed over them. We take the abstract with one obstruction over
the die on every layer instead and cut a channel out of the M7 obstruction at each reserved track,
0.048 um either side of its centre (half the M7 width plus the M7 spacing). M9 keeps only its pins, the 13 VDD and 13 VSS straps of 1 um, so the chip can feed the supply
there. The result has 346 pins and 1,476 obstruction shapes and reads in OpenROAD as one block of
280.8 um by 280.8 um.

The LEF check (``scripts/check_lef_view.py``) reads the same DEF::

    pass size: LEF 280.800 x 280.800 um, DEF die 280.800 x 280.800 um
    pass pins: 346 in the DEF, 346 in the LEF, 0 missing, 0 extra, 0 with other shapes
    pass supply pins: VDD VSS (GROUND POWER), 26 shapes on M9
    pass M7: 1463 reserved tracks of 4388, one in 3 from 0.016 um, 1463 obstructions, 0 on a reserved track
    pass M7: 1463 obstructions and pin shapes, 23061 metal shapes of the layout, 0 of them uncovered
    pass M9: 26 obstructions and pin shapes, 364 metal shapes of the layout, 0 of them uncovered
    PASS: build/handoff/sennar_fhp.lef matches build/handoff/layout/final.def

A layer that is not obstructed over the whole die must have every wire, patch and via shape of the DEF's
nets and supply nets under an obstruction or a pin.

Timing views
------------

Each corner is written in a session of its own, with the libraries of that corner only, the layout's
database and that corner's parasitics. The views SDC reads the functional constraints with the driving
cell kept off the six clock ports. On the clock tree database of that earlier layout the router's model
writer gave the same view with the driving cell on every input, on the data inputs only and on none, so
here the clock ports matter to the check, whose block timing must not count a driver delay (10 to 13 ps
at rx_fclk0).

The views carry the block's 5% derates in their setup and hold figures, and no clock uncertainty. Their
delays (clock to output and the clock tree paths) carry no derate, because the chip puts its own on every
arc, so the check compares them with the block's delays after ``unset_timing_derate``.

The Liberty check (``scripts/view_arcs.tcl`` and ``scripts/check_liberty_view.py``) times nine input pins
and six output pins of the lane, MAC and symbol-time interfaces in its own session per corner, with the
same parasitics, and reads the view's table at the slews and load of that session. It compares 88 arcs a
corner. A selection, in ps:

======  ================  ========  ============================  =======  =======  ==========
Corner  Pin               Clock     Arc (clock edge, pin edge)    View     Block    Difference
======  ================  ========  ============================  =======  =======  ==========
SS      rx_d0[0]          rx_fclk0  setup (rise, rise)            -5.27    -5.30    0.02
SS      rx_d0[0]          rx_fclk0  hold (fall, fall)             33.89    33.91    -0.02
SS      dl_axis_tdata[0]  core_clk  setup (rise, rise)            -22.90   -23.43   0.52
SS      sym_strobe        tx_clk    hold (rise, rise)             6.50     6.54     -0.03
SS      tx_d0[0]          tx_clk    late delay (rise, rise)       207.88   207.75   0.12
SS      dl_axis_tready    core_clk  late delay (rise, rise)       487.52   486.99   0.53
TT      rx_d0[0]          rx_fclk0  setup (rise, rise)            -13.81   -13.83   0.02
TT      dl_axis_tdata[0]  core_clk  setup (rise, rise)            -40.97   -41.37   0.40
TT      sym_time[0]       tx_clk    setup (rise, rise)            11.02    10.94    0.08
TT      tx_d0[0]          tx_clk    early delay (fall, fall)      143.96   143.97   -0.01
FF      rx_d0[0]          rx_fclk0  hold (fall, fall)             41.82    41.83    -0.01
FF      ul_axis_tready    core_clk  hold (rise, rise)             108.03   108.09   -0.07
FF      sym_strobe        tx_clk    hold (rise, rise)             27.71    27.74    -0.03
FF      tx_d0[0]          tx_clk    early delay (fall, fall)      118.52   118.53   -0.00
FF      ul_axis_tvalid    core_clk  early delay (rise, rise)      248.00   248.07   -0.07
======  ================  ========  ============================  =======  =======  ==========

The worst differences are 0.55 ps at SS, 0.45 ps at TT and 0.39 ps at FF, all on a late delay or a MAC
input, where the view's table is read between load or slew points. The check allows 1 ps. The views
round to 0.01 ps, and the errors that matter are far larger: the fast view read as the slow one is off
by up to 211 ps, a driving cell on a clock port by 10 ps or more, and the 5% derate on a delay of 200 to
500 ps by 10 to 25 ps.

Constraints for the chip
------------------------

The mode SDCs count the MAC, symbol-time and scan budgets from ``at_mean_arrival``, which the sign-off
helper ``/opt/signoff/sdc.tcl`` measures on the layout. The chip must not source that file, so the copies
in build/handoff/constraints define ``at_mean_arrival`` themselves. It returns ``-clock`` and
``-reference_pin`` with the register that was nearest the mean arrival at SS. The other three files are
unchanged copies. That register stays within 1.5 ps of the mean at the other corners (ps):

========  =======  =======  ==============  =======  ==============
Clock     SS mean  TT mean  TT at register  FF mean  FF at register
========  =======  =======  ==============  =======  ==============
core_clk  247.4    193.0    192.4           164.6    164.0
tx_clk    107.2    85.3     85.5            73.4     73.7
rx_fclk0  131.4    103.6    103.8           88.8     89.2
rx_fclk1  107.8    84.3     84.4            72.0     72.2
rx_fclk2  117.9    94.0     94.0            81.7     81.7
rx_fclk3  124.7    97.1     96.2            82.3     80.8
========  =======  =======  ==============  =======  ==============

Read once in OpenROAD with final.def, the SS libraries and the SS parasitics, the copied func constraints
gave no warning and a worst slack of 11.13 ps for setup and 39.10 ps for hold at SS.

Damaged views
-------------

``make handoff-check-cases`` feeds each check damaged views and requires a failure with the check's own
verdict line, not a crash:

=========================================  ==================================================================
Damaged view                               Check reports
=========================================  ==================================================================
abstract before the channels were cut      ``FAIL M7: ... 1 obstructions, 1463 on a reserved track``
first pin moved by one M4 track (48 nm)    ``FAIL pins: ... 1 with other shapes``
supply pins moved to M8                    ``FAIL supply pins: ... 26 shapes on M8``, and M9 metal uncovered
M7 obstruction left out                    ``FAIL M7: 0 obstructions and pin shapes, ... 23941 of them uncovered``
FF view checked against SS timing          ``FAIL: 88 arcs, ... 86 differ by more than 1.0 ps (worst 211.43 ps)``
rx_frm0 setup table raised by 3 ps         ``FAIL: 88 arcs, ... 1 differ by more than 1.0 ps (worst 3.02 ps)``
=========================================  ==================================================================

The two clean views pass in the same run.

Not covered
-----------

- Views of the shift mode. The timing views are functional only.
- Antenna data. The abstract gives none for its pins.
- The SRAMs in the GDS, which are the kit's abstracts, because the kit has no layout for them.
- The arcs of the other 331 pins, the clock tree paths, minimum pulse width and period in the views. The
  check samples 15 pins of the three interfaces above. Register port and reset arcs are not compared.
- The view check uses the router's timer on both sides, so a fault shared by that timer and its model
  writer would not show. The views were not compared with sign-off's timer.
- The forwarded clocks tx_fclk0 to tx_fclk3 appear in the views as clock-to-output arcs of tx_clk, and no
  generated clock is defined in them. The chip must create its own.
- The obstruction check traces the DEF's wiring only on layers that are not obstructed over the whole
  die (M7 and M9 here). Metal inside cells is not traced.
- ``constraints/sennar_fhp_views.sdc`` is read by no layout stage, but the stage checksums take every
  ``constraints/*.sdc``, so a change to it reruns synthesis and layout.

Release 1.1
-----------

``make handoff`` and ``make handoff-check`` ran on the layout of commit 625a2a4 in a clean checkout of
b4e2455 (run release-02's checkout). The abstract matches the routed DEF. Each Liberty view misses the 1 ps
bound on the arcs of one pin::

    PASS: build/handoff/sennar_fhp.lef matches build/handoff/layout/final.def
    FAIL: 88 arcs, 0 missing from the view, 5 differ by more than 1.0 ps (worst 2.49 ps)     SS
    FAIL: 88 arcs, 0 missing from the view, 4 differ by more than 1.0 ps (worst 2.05 ps)     TT
    FAIL: 88 arcs, 0 missing from the view, 2 differ by more than 1.0 ps (worst 1.42 ps)     FF

    Pin               Clock     Arc    Edge  Pin edge  View (ps)  Block (ps)  Difference (ps)
    dl_axis_tdata[0]  core_clk  setup  rise  rise      -67.32     -69.26      1.94
    dl_axis_tdata[0]  core_clk  setup  rise  fall      -60.84     -63.33      2.49
    dl_axis_tdata[0]  core_clk  hold   rise  rise      147.10     148.86      -1.76
    dl_axis_tdata[0]  core_clk  hold   rise  fall      161.51     163.75      -2.25
    dl_axis_tvalid    core_clk  setup  rise  fall      89.21      88.20       1.01

``dl_axis_tdata[0]`` has the longest wire from its pin in the block, and its slew at the pin is 50 to 61 ps
at SS. The view's tables have index points at 40 and 80 ps, and the setup and hold curves bend between
them, so the linear interpolation that every reader of the view uses lands 2 to 2.5 ps off the block's
own timing. The other 83 arcs at SS are within 1 ps. The miss stays listed; the check's bound is not
changed. ``make handoff-check-cases`` stops at its clean case for the same reason, so the six damaged views
were not judged on the 1.1 views (they were on 1.0's).
