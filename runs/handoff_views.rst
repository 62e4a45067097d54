Hand-off views of the routed block
==================================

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
