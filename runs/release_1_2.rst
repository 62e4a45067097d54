Release 1.2: core_clk at 800 ps
===============================

Release 1.2 is release 1.1.1 with core_clk at 1.25 GHz (800.0 ps) and the same function, outline, pins
and other clocks. This record follows the layout from the first route at 800 ps to the one that was
signed off, with the sign-off lines of each run that decided something.

Constraints and settings
------------------------

One figure sets the core period: ``set core_period 800.0`` in the functional constraints and
``period_ns`` and ``target_ns`` 0.8 for core_clk in the design file. ``make period-check`` holds the two
equal and fails on a copy of the constraints at 941.2 ps. The other places take the period from them:

.. list-table::
   :header-rows: 1

   * - Place
     - Source of the period
   * - functional constraints, with the crossing, register port and core reset bounds
     - ``core_period`` 800.0, which the ``set_max_delay`` bounds follow
   * - scan ports in func
     - a fixed 280 ps (``scan_delay``), where it was 0.3 of the period
   * - design file (sign-off's bench and power workload)
     - 0.8 ns
   * - simulator runs (``make sim`` and ``make sim-periods`` by default) and stress benches
     - the design file's period (``CORE_PERIOD_NS``)
   * - chip lane check, view constraints
     - ``functional_core_period`` of the layout settings, read from the functional constraints
   * - hand-off constraint copies
     - written from the functional constraints

Every other clock, budget, uncertainty and derate is unchanged. Sign-off compares the constraints with the
specification's 941.2 ps, which 800 ps meets.

What changed, and why
---------------------

- MAC input ``ul_axis_tready``: the frame buffer's pop is registered before it moves the output FIFO's
  head and count, and the port register loads through a clock gate opened by the pop, so the pin reaches
  one gate enable, ``ul_axis_tvalid``, the registered pop and the four packet pulses (``runs/ul_stream.rst``).
- MAC input ``dl_axis_tvalid``: the parser's beat register loads on every edge, since every reader
  qualifies it with ``beat_valid``, so the pin reaches ``beat_valid`` and the ready select only. The size
  and range terms of the header check come from registers written with ``PRBS_PER_SYMBOL``, and the
  classifier forms the symbol indices and distances over its header stages, with every term of the
  playing symbol switching with it and its lock (record "Downlink MAC port, size check and classifier at
  core_clk 800 ps").
- core_clk tree: a trunk from a root buffer at the port to a tap for the downlink units and the register
  file and a tap for the rest, the reorder SRAM clocks on a branch of their own, and the tree stage's
  setup repair to a 30 ps margin (``runs/clock_tree_800.rst``). The parser's registers behind the MAC input
  pins hang on the second tap, near the mean arrival that the port budgets count from.
- The routed hold round keeps the 20 ps of extra hold margin at the SRAM clock pins that the earlier
  repairs use.
- Floorplan: while the derived die is that of release 1.1.1, every signal pin takes its place in the 1.1.1
  abstract (``flow/pin_places.tcl``). The grouped pin placer had moved 167 east and north pins by up to
  2.7 um with the new netlist.

Runs
----

All runs are ``make route`` with 8 threads, then the sign-off command on that layout where named. Slacks
are at SS in ps, the flow's own extraction unless the run is a sign-off run.

==================  ========  ================================================================================
Run                 Commit    What it showed
==================  ========  ================================================================================
route-800-01        1a273dc   1.1.1 RTL and tree at 800 ps: routed worst ``ul_axis_tready`` +2.5, the rest at
                              least +10.8 (transmit pin window)
signoff-base800     1a273dc   timing, power and IR groups on route-800-01 all pass: setup +11.3, hold +12.8,
                              ``ul_axis_tready`` +20.6, ``dl_axis_tvalid`` +28.3, 76.2 mW; clock check
                              344.3 ps insertion at SS
route-800-02        5eab6ad   trunk tree and the frame buffer's port gate: ``ul_axis_tready`` +28.2 at global
                              route and +45.4 routed; insertion 288.5 ps at SS
signoff-tree800     5eab6ad   hold fails at FF by 8.0 ps on a reorder SRAM input (below)
route-800-03        919c239   both MAC port changes: ``dl_axis_tdata[41]`` +4.2 routed behind eight hold
                              buffers (below)
route-800-04        d57954c   pin registers on the east tap, SRAM margin in the routed round: worst core_clk
                              family +19.3 at global route (``ul_axis_tready``), every other one at least
                              +52.6; routed +25.8 and +66.3
route-800-04b       d57954c   the registered-pop frame buffer without the port gate: +19.7 at global route and
                              +24.9 routed on ``ul_axis_tready``, so the gate stays
signoff-part-04     d57954c   timing groups on route-800-04 pass: setup +11.5, hold +11.9, core_clk worst +28.8
survey-final-04     d57954c   the survey's families on route-800-04's tree and global-route databases (below)
signoff-09          1edfe1e   ``make signoff`` with ``--record`` from a clean checkout: SIGNOFF PASS, own checks
                              pass (below)
release-05          a955e69   ``make release`` from a clean checkout: SIGNOFF PASS on 31 groups (below)
==================  ========  ================================================================================

SRAM input hold at FF (signoff-tree800). The new SRAM branch drives each reorder SRAM clock buffer from a
hand-placed trunk, and sign-off's extraction put the SRAM clock pins about 20 ps later at FF than the
flow's, so one write data pin missed::

    0.1439 ^ sram_clock_buf1/Y (BUFx16f_ASAP7_75t_SL)
    0.2428 ^ u_downlink.u_reorder.g_macro[1].u_sram.u_macro/clk (fakeram7_2048x39)
    0.0500    0.2982   library hold time
             -0.0080   slack (VIOLATED)

The clock tree and global route stages already keep 20 ps of extra hold margin at the SRAM clock pins,
but the routed round did not. With it there (route-800-04), sign-off's worst hold is +11.9 ps and no SRAM
input is among the worst.

Hold padding on the MAC inputs (route-800-03). With the beat register loading on every edge, each
``dl_axis_tdata`` pin reaches a flop with no gate between. The parser's registers sat on the downlink tap,
whose leaves the global-route estimate put 67 ps after the reference register at FF (40 ps routed), and
the input's minimum delay is 0 against that register, so three repairs added up to eight hold buffers on
each pin::

      0.00  149.56 v input external delay        (FF, routed)
            189.69 ^ u_downlink.u_parser.beat_bytes[41]$_DFF_P_/CLK
            79.95   slack (MET)                   (hold)
            4.22    slack (MET)                   (setup, SS)

Hanging the registers behind the MAC input pins on the east tap, with the registers near the mean arrival,
took every ``dl_axis`` family above +100 ps at sign-off.

Sign-off
--------

Run signoff-09 is ``make signoff SIGNOFF_JOBS=8 PNR_THREADS=8 SIGNOFF_FLAGS=--record`` in a clean checkout
of 1edfe1e with an empty home folder. The layout came out equal to route-800-04 (final.def sha256
cfd1c890f7c2), the twelve committed views equal the rebuilt ones, and the run wrote ``runs/signoff.csv``::

    PASS  slack        42 of 42 items passed, 995 s
    PASS  power        8 of 8 items passed, 1036 s
    PASS  ir           2 of 2 items passed, 1461 s
    PASS  clocks       40 of 40 items passed, 2012 s
    PASS  drc          3 of 3 items passed, 2582 s
    PASS  mutants      2 of 2 items passed, 2690 s
    SIGNOFF PASS sennar_fhp: 29 passed; not applicable: frozen, antenna, levels, faults, record

    setup/func/SS          0.028772 ns, ul_axis_tready to u_ul_framebuf.u_port_gate.u_icg/ENA
    output_setup/func/SS   0.011522 ns, u_tx_lane2.u_out.fall_q[4]$_DFF_N_/QN to tx_frm2
    hold/func/FF           0.011867 ns, u_tx_fifo2.storage[760]$_DFF_P_/QN to u_tx_fifo2.storage[169]$_DFF_P_/SI
    power total            77.09 mW on the run test=workload, mode func, corner TT
    drop/VDD               1.3806 % (at most 3), 9.66 mV at clkbuf_2_2__f_core_clock_other
    drop/VSS               1.6709 % (at most 3), 11.7 mV at clkbuf_2_2__f_core_clock_other
    port_skew/func/SS/core_clk  0.021154 ns (at most 0.04), 0 of 174 port registers over
    branches               99.069 % (at least 90), 532 of 537 covered

The own checks that ``make signoff`` runs after the verdict all passed: floorplan and pin order, reserved
M7 tracks, SLVT share (6.7%), clock trees and the lane table on the run's parasitics, lane cells, the
four-state reset runs and the scan flush of all 16 chains, the hand-off check with its nine damaged
views, the abstract against 1.1.1's, the reference registers (36 rows, none differ) and the twelve runs
and window sweeps at 941.2 and 870 ps. The figures are in the README and in ``runs/lane_table.rst``.

The hold classes ran afterwards on the run's timing tables (``make hold-classes``, which ``make signoff``
calls from a later commit on)::

    SRAM inputs: 24.9 ps, func FF
    scan input ports: 19.0 ps, func FF, scan_in[10] to u_tx_lane0.u_out.rise_q[4]$_DFF_P_/SI
    scan shift: 11.9 ps, func FF
    lane stages: 17.0 ps, shift FF, rx_d1[1] to u_rx_lane1.capture_rise[1]$_DFF_P_/D
    MAC and symbol-time ports: 19.5 ps, func FF, sym_time[0] to u_symtime.time_in[0]$_DFF_P_/D
    register to register: 19.5 ps, func FF
    PASS every hold class keeps 5.0 ps in 1.2

With ``--min-slack 15`` the same tables fail on the scan shift class, as they should, and ``make
hold-classes`` fails on a folder without timing tables and on a copy of the func FF table without its SRAM
paths.

Release run
-----------

Run release-05 is ``make release SIGNOFF_JOBS=6 PNR_THREADS=6`` in a clean checkout of a955e69, the commit
that adds signoff-09's ``runs/signoff.csv``, with an empty home folder. It built the layout, the views and
the hand-off check's block timing, then ran the sign-off command with ``--release``, in 78 minutes in all::

    PASS  rebuilt      12 of 12 items passed
    PASS  faults       9 of 9 items passed, 56 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS sennar_fhp: 31 passed; not applicable: frozen, antenna, levels

Each of the nine damaged views failed its check (``FAIL M7``, ``FAIL pins`` or ``differ by more than 1.0
ps``), and every recorded figure matched signoff-09's.

Timing views
------------

``make handoff-check`` on the views of route-800-04 failed one arc in ``func_SS`` and ``shift_SS``::

    over  scan_out[2] core_clk early rise rise  chip 350.37  block 351.46  difference -1.10
    FAIL: 1456 arcs of 340 pins, 0 missing from the view, 0 not in the block, 1 differ by more than 1.0 ps

An output's load index counts the pin's own capacitance (8.461 fF on ``scan_out[2]``), but the writer gave
the pin a capacitance range of 7.795 to 8.444 fF, and a chip's early timing takes the range's low end. The
chip then read the early table 0.67 fF too low. ``scripts/liberty_tables.py`` now writes the rise and fall
capacitance and their ranges as the value that the index counts. With the views rebuilt, every arc of the
five views lies within 0.03 ps of the block's timing (1.10 ps before, 0.69 ps in release 1.1.1), and the
nine damaged views of ``make handoff-check-cases`` still fail. Since the faults of the release run read
``func_SS``, the release run would have failed its faults group on the clean views without this change.

Families at sign-off
--------------------

Worst setup slack at SS, func, in ps, of the families that the speed survey listed, on the 1.1.1 RTL and
tree at 800 ps (signoff-base800) and on the 1.2 layout (signoff-part-04):

========================================  ===============  ===============
Family                                    signoff-base800  signoff-part-04
========================================  ===============  ===============
``ul_axis_tready`` to the frame buffer    +20.6            +28.8
``dl_axis_tvalid`` to the parser          +28.3            +103.5
``dl_axis_tdata`` to the parser           at least +28.3   +102.9
classifier                                +62.7            +78.3
parser to ``dl_axis_tready``              +80.7            +103.5
size check (``bad_size``)                 +110.3           +169.0
compressor                                +96.8            +126.0
playout                                   +106.4           +121.9
reorder requests                          +99.4            +104.3
reorder SRAM inputs                       +245.3           +197.5
========================================  ===============  ===============

In signoff-base800 the worst path into every beat register started at ``dl_axis_tvalid``, so the tdata
paths are bounded by that figure only.

``ul_axis_tready`` stays the worst core_clk family. Its path is four cells from the pin to the enable of
the port gate, whose clock arrives about 110 ps before the reference register's, and the gate asks 66 to
73 ps of setup against about 20 ps for a flop. The hold multiplexer version (route-800-04b) read the same. It
is the one family under the +40 ps aimed at global route (+19.2 in survey-final-04).

Sign-off's path (signoff-09, func SS) shows a second cause. Hold repair put three buffers, 102 ps in all,
between the pin and its input buffer, where they delay every load of the pin, the gate's enable included::

     0.3800    0.6460 ^ input external delay
     0.0275    0.6752 ^ hold11374/Y (BUFx2_ASAP7_75t_R)
     0.0371    0.7124 ^ hold11375/Y (BUFx4_ASAP7_75t_R)
     0.0378    0.7502 ^ hold28847/Y (BUFx4_ASAP7_75t_R)
     0.0186    0.7688 ^ input170/Y (BUFx6f_ASAP7_75t_SL)
     0.0010    0.8324 ^ u_ul_framebuf.u_port_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)
     0.0288   slack (MET)

At FF the pin's hold slack is +34.1 ps at ``ul_axis_tvalid``, +36.4 at the packet pulses, +37.5 at the
registered pop and +105.8 at the gate's enable. The padding that those registers need would serve as well
on their own branch, which would give the gate's enable back most of the 102 ps.

A trial (run trial-ready-split, not released) gave the logic toward the gate's enable an input buffer of
its own on the pin's net before the tree stage's repairs, and timed the result as survey-final-04 did. The
gate's family rose from +19.2 to +30.9 ps at global route, but ``ul_axis_tvalid`` fell from +52.5 to +12.3,
because the first inverter behind the pin feeds both the gate's enable and the ``tvalid`` logic and moved
with the gate's branch, and hold repair then padded the ``tvalid`` path behind it (three buffers, 100 ps)
and still put one buffer on the pin's net. A split must follow the logic cone of each register, not the
first cell, which we left for a later release. The signed-off layout keeps +28.8 ps on this family.

Families after the tree and global route
-----------------------------------------

The survey's scripts (``make survey-timing`` with the survey folder's ``route`` and ``pnr`` linked to the
clean clone's build of d57954c, run survey-final-04) time the tree and global-route databases of
route-800-04 in the router's timer, SS for setup and FF for hold. Of 224 families, one core_clk family is
under +40 ps at global route, ``ul_axis_tready`` into the port gate's enable::

    cts: 224 setup families, worst 31.2 ps (reorder -> reorder sram); hold worst 5.6 ps, 0 endpoints below 0
    global_route: 224 setup families, worst 19.2 ps (port ul_axis_tready -> framebuf gate); hold worst 8.7 ps

==========================================  =========  ============  ==============
Family (worst setup at SS, ps)              tree       global route  common path credit at global route
==========================================  =========  ============  ==============
``ul_axis_tready`` to the port gate         44.3       19.2          0.0
``ul_axis_tready`` to the frame buffer      92.0       52.5          0.0
``dl_axis_tvalid`` to the parser            115.0      117.9         0.0
``dl_axis_tdata`` to the parser             168.3      101.8         0.0
parser to ``dl_axis_tready``                171.2      175.9         14.7
parser to classifier                        131.8      123.8         5.0
classifier to classifier                    31.5       62.6          15.0
parser to parser                            51.7       112.0         5.0
parser to reorder                           46.5       96.4          15.0
reorder to reorder                          49.2       88.2          15.0
reorder to the reorder SRAMs                31.2       120.4         5.0
playout to playout                          53.9       104.6         15.0
compressor to compressor                    49.3       104.2         14.7
==========================================  =========  ============  ==============

The tree database is timed on placement estimates and the global-route one on its routes. At SS the
registers' clock arrivals lie between 212 ps (earliest early) and 293 ps (latest late), and the middles of
their early and late arrivals spread over 38.0 ps at global route (47.7 ps at FF).

Not checked here
----------------

- The derate lost between the downlink units was measured on the trial tree only (``runs/clock_tree_800.rst``).
