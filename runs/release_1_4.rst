Release 1.4
===========

Release 1.4 lays the block out again from the RTL of release 1.3, with four defects at the ports and in
the downlink classifier mended, the reorder SRAM clock branch placed by query, and the clock figures taken
over every sink. The outline, pins and pin order are those of release 1.1.1. Its sign-off is run
signoff-13, ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit 218a7c0, and its
release run is release-08 on the same commit (below). Runs signoff-12 and release-07 passed on the same
layout with views that still held the transmit reset path (section Transmit arcs of the views).

Defects and their mends
-----------------------

* Ports in core reset. ``ul_axis_tvalid``, ``dl_axis_tready`` and ``reg_ack`` came from registers that
  clear only at a core_clk edge, so a MAC could move a beat after ``core_rst_n`` fell, at the first edge
  of a clock started after the release, and from the flops' power-up state. Each is now ANDed with the
  core reset synchroniser's output, which falls at once.
* Transmit pins in transmit reset. The rising flops of the output stage cleared at the first edge in
  reset and the falling ones half a period later, so for half a period each pin showed the old state of
  its falling flop (61 non-zero nibbles in 24 resets, and a last high phase of ``tx_fclk<i>``). Every
  data, frame and ``tx_fclk`` pin is now ANDed with the transmit reset synchroniser's output. The gate
  sits in every lane stage alike, so the lane cells stay matched, and its reset path is a false path that
  an assertion of the directed transmit reset runs holds.
* Elapsed count. At 16 bits it saturated at 65,535, below the 74,456 cycles of the N+2 bound at the
  reset values, so a late packet for N+2 counted on time after a long gap between strobes. It is now
  17 bits, saturating at 131,071.
* Class sample. The classifier sampled the symbol time, elapsed count and locks at the header's second
  beat, so a pause before the third beat moved a packet across the late boundary or past the end of a
  pass. It now starts at the header's last beat, and the class is ready when the first PRB completes.

``make directed`` runs 15 directed benches beside the locked testbench, and ``make directed-cases`` sees
each fail on a copy with its mend taken out (15 of 15). Both run in CI.

Layout
------

The reorder SRAM clock branch is placed by query: the root, the rows, the channel between the macro row
and the logic, and the macros' clock pins give each buffer's place, and a place off the rows or inside a
hard blockage stops the stage. The receive pins get three hold buffers each at placement, because repair
had padded lane 2 unevenly. The layout repeats exactly from a clean checkout (final.def sha256
0a3ba2a270c8 in signoff-11 to signoff-13 and release-07 and release-08).

.. image:: sram_clock_branch.png

Clock figures over every sink
-----------------------------

``make clock-check`` now takes every sink of core_clk and tx_clk: register clock pins of both edges, the
ten SRAM clock pins and the lane pin flops. ``make signoff`` runs it on the parasitics of its own sign-off
run. From signoff-12, and the same in signoff-13:

::

    slow    core_clk  skew          54.5     80     pass
    slow    core_clk  insertion     294.7    350    pass
    slow    tx_clk    skew          28.7     80     pass
    slow    tx_clk    insertion     140.4    350    pass
    slow    tx_fclk0  output stage  256.7    300    pass
    fast    core_clk  skew          77.1     80     pass
    fast    core_clk  insertion     231.5    350    pass
    fast    tx_clk    skew          20.6     80     pass
    fast    tx_clk    insertion     93.5     350    pass

At both corners the latest core_clk sink is a reorder SRAM clock pin (271.8 ps at SS, 218.6 ps at FF).
The skew at FF leaves 2.9 ps to the limit. TT is not measured.

Timing views
------------

In run signoff-11 the hand-off check failed on the shift views: six early arcs of the three gated ports
read up to 11.64 ps (SS) below the block in the chip session. The gate made a combinational path from
``core_rst_n`` to each of them (through the test-mode bypass in shift, through the synchroniser's clear
in func). The port sweep took that path as a clock-to-output arc, because its input carries the port
clocks, and the view writer's own arc for it, made from an ideal ramp, was 11 ps faster than the layout.
In the functional views the same path, folded into one period, had set the early clock-to-output arcs of
those ports near 150 ps, where the registers give 375 ps at SS.

A clock-to-output arc now counts only paths launched at a register. Each combinational arc (``core_rst_n``
to the three ports, ``tx_rst_n`` to the 24 transmit pins) is timed from the driver's input, like the setup
and hold arcs, because the two timers place the input wire's delay on either side of the port (4.3 ps
apart when counted from the pin). Its tables are written from the block's sweep, and the Liberty check
compares it. A damaged view with the early arc from ``core_rst_n`` to ``ul_axis_tvalid`` 3 ps later fails
the check, in ``make handoff-check-cases`` and as a release fault.

::

    == shift_SS
    PASS: 1588 arcs of 341 pins within 1.0 ps of the block's timing (worst 0.02 ps)
    == func_SS
    PASS: 1564 arcs of 340 pins within 1.0 ps of the block's timing (worst 0.15 ps)
    hand-off checks: both clean views pass and 10 damaged views fail

Transmit arcs of the views
--------------------------

After signoff-12, the lane table timed at a chip top through the views (``make chip-lane-check``, run
chip-lane-05) read transmit skew on the rising edge 350 ps above the block at SS. The views' late rising
arcs of the transmit pins were 528 ps at SS: the path from the transmit reset synchroniser through the pin
gate, which the block's constraints make false and where they stop tx_clk as a clock. The port sweep did not
carry that exception, and the Liberty check reads the same sweep constraints in both sessions, so it passed.
The sweep constraints now carry it. The late rising arc of ``tx_d0[0]`` is 214 ps at SS, and through the
views the transmit skew reads 9.9 to 17.4 ps above the block, the known effect of a view without common-path
credit (run chip-lane-06, ``runs/chip_lane_check.rst``).

Sign-off
--------

Run signoff-13 (summary lines of the sign-off log):

::

    PASS  slack        42 of 42 items passed, 693 s
    PASS  clocks       40 of 40 items passed, 1579 s
    PASS  drc          3 of 3 items passed, 1811 s
    PASS  mutants      2 of 2 items passed, 1886 s
    PASS  faults       1 of 1 items passed, 114 s
    SIGNOFF PASS sennar_fhp: 30 passed; not applicable: frozen, antenna, levels, record

Every own check of ``make signoff`` that follows passed: period, directed runs and cases, placement and
route checks and their cases, SLVT share (7.7%), clock trees, lane table, lane cells, four-state reset runs
and scan flush, hold classes, hand-off checks and cases, the abstract against 1.1.1's, the reference
registers against the run (36 rows, 0 differ), the twelve runs at 941.2 and 870 ps (24 of 24) and the
window sweeps at the three periods. It took 58 minutes. Every figure below is the same in signoff-12, and
the recorded figures equal signoff-11's, so ``runs/signoff.csv`` did not change. In the checkout of
signoff-12, ``make handoff-sdc-check`` found the chip's constraint copies giving all 1,656 port slacks of
the run within 1 ps (run sdc-check-03), and ``make power-periods`` read 70.2 mW at 941.2 ps (run
power-periods-03, ``runs/power_periods.rst``).

=============================================  ======================  ======================
Figure                                         Release 1.2 and 1.3     Release 1.4
=============================================  ======================  ======================
Setup slack, worst (ps)                        +11.5                   +8.6 (``tx_d0[1]``)
Hold slack, worst (ps)                         +11.9                   +12.6
Power on the workload (mW)                     77.1                    76.6 (clock 5.64)
Static IR drop, VDD and VSS                    1.38% and 1.67%         0.91% and 1.24%
Cell area, standard cells (um2)                11,413                  11,471
Synthesized cells                              52,882                  50,130
core_clk skew and insertion at SS (ps)         40.4 and 279.3 [1]_     54.5 and 294.7
core_clk skew and insertion at FF (ps)         35.4 and 193.5 [1]_     77.1 and 231.5
Transmit sub-tree and output stage (ps)        233.0                   256.7
Least receive margin (ps)                      142.8                   137.6
Largest transmit pin skew (ps)                 28.5                    31.4
Liberty views against the block (ps)           0.03 (func and shift)   0.16 (func), 0.02 (shift)
Mutants caught, all and control                27 of 30, 19 of 20      27 of 30, 19 of 20
=============================================  ======================  ======================

.. [1] Rising-edge registers only. Release 1.2's own records put the SRAM clock pins outside that spread.

Release run
-----------

Run release-08 is ``make release`` from a clean checkout of commit 218a7c0, beside signoff-13. It rebuilt
the same layout (final.def sha256 0a3ba2a270c8) and views, ran the hand-off check, then ``signoff run
signoff/sennar_fhp.toml --release``, in 50 minutes:

::

    PASS  rebuilt      12 of 12 items passed, 3 s
    PASS  faults       11 of 11 items passed, 131 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS sennar_fhp: 31 passed; not applicable: frozen, antenna, levels

The eleven faults are the ten damaged views and the sequence clear reverted. Run release-07 had passed the
same way on b6228e0, with the views before the transmit exception.

Not checked
-----------

* The lane table through the views at a chip top (``make chip-lane-check``, run chip-lane-06) fails its
  2.0 ps bound: transmit skew 9.9 to 17.4 ps above the block, as in 1.2, and receive lanes 0 and 2 up to
  2.4 and 4.4 ps below. The cause for lane 2 has not been traced.
* The SRAMs have typical, abstract views only, so paths through them, power and IR drop are estimates.
  DRC ran on 157 of 784 windows.
* Survivors 11 and 17 of the mutant draw are changes that earlier draws answered (``runs/mutants.rst``).
  Those answers were not run again on 1.4.
* Transmit lanes can send for up to 12 tx_clk cycles after ``core_rst_n`` falls, as the interface
  specification states. No mend was asked for and none was made.
