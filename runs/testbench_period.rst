Testbench at the run's core_clk period
======================================

Sign-off runs every testbench run with ``+period_ns`` set to the design file's first clock, and the
power workload at the constraints' period. The testbench of release 1.1.1 ran core_clk at 941 ps
whatever it was given, and wrote LEAD and the symbol lengths as fixed cycle counts. At 800 ps in the
design file its runs therefore stayed at 941 ps and sign-off's bench check failed. A copy with the
period changed would not have served either: the workload's 2,836-cycle symbols last 2,269 ns at 800 ps
against 2,344 ns of playout, and the full-size lead case is modelled late. The grade of release 1.2
needs one testbench that runs at any core_clk period, with no run excused.

Change
------

The testbench now takes core_clk's period from ``+period_ns`` (0.9412 ns when it is absent) and prints
it with the period as run. The timescale rounds delays to whole picoseconds, so the high phase takes the
odd picosecond (0.470 and 0.471 ns at 941.2 ps, 0.400 and 0.400 ns at 800 ps), and the package's
``core_period`` holds the period as run. Every conversion between cycles and time uses it.

Every figure that stands for a time is now a time:

- LEAD and the symbol lengths that each run writes are given in ns and written as the nearest whole core
  cycle at the requested period, as software would program them. Each time is the cycle count that
  release 1.1 wrote, times 0.9412 ns, so that the runs at 941.2 ps write exactly what they wrote before.
- The scaled lengths of ``test=window`` (LEAD, both lengths, the symbolId 0 lead case and the long LEAD)
  and the symbol length of ``test=tx_underflow`` are times in the window cases.
- ``test=fullsize`` takes LEAD, ``SYMBOL_LEN0`` and ``SYMBOL_LEN`` as the times of their reset values at
  1.0625 GHz. At a period whose values differ from the reset values by more than the 0.1 ps rounding of
  the period, it writes its own (2248, 45247 and 44596 at 800 ps, as the grade's integration values), and
  its two lead cases (2,033 ns on time and 1,751 ns late) follow.
- The strobe plans, waits and the stretch windows were already in ns, or follow the written lengths.

Every figure fixed in cycles stays literal: the playout latency of 6 cycles, the initialisation pass of
273 cycles, the reset values 1911, 38460 and 37907, field widths, the model self-check's cycle figures,
the classifier's 30-cycle header window and 150-cycle write window, the pass figures of 8 cycles a PRB,
the sweep offsets of ``test=window`` and ``test=lock`` (they probe cycle-exact boundaries), the gaps of 1 to 9
cycles between the repeated reads of ``test=registers``, and the 40-cycle bound on ``dl_axis_tready`` held
low under traffic. A new check fails a run whose times do not fit a
16-bit register; ``+period_ns=0.5`` made ``test=fullsize`` fail on it (36,197.6 ns is 72,395 cycles).

Checks and changed lines
------------------------

``runs/testbench_checks.rst`` lists all failure messages of the testbench at commit a0ba10d (68) and at
d49eab9 (69), made by ``scripts/bench_checks.py checks``. 67 are the same text, one now prints its cycle
count instead of 2,160, and one is new (the 16-bit check). No check was removed and none was loosened.
``scripts/bench_checks.py lines`` puts every changed line of the two testbench files and the window cases
under the rule that accounts for it and fails on any line that none does. It failed on the commit that
added ``test=tx_underflow``, as it must, and accounts for all 84 lines out and 142 lines in of the change:

.. list-table::
   :header-rows: 1
   :widths: 12 58 15 15

   * - Rule
     - Reason
     - Lines out
     - Lines in
   * - comment
     - comment or blank line
     - 5
     - 19
   * - message
     - failure message or note that now prints the cycle count of its time
     - 4
     - 6
   * - check
     - new check: a time whose cycle count does not fit a 16-bit register fails the run
     - 0
     - 1
   * - literal
     - figure fixed in core cycles by the RTL or the specification, kept as a cycle count
     - 6
     - 8
   * - registers
     - register writes of the full-size run at another period
     - 0
     - 6
   * - period
     - core_clk period and phases from +period_ns, and cycles turned into time at the period as run
     - 26
     - 36
   * - time
     - LEAD, symbol length or lead case given as a time and written as whole cycles at the period
     - 43
     - 60
   * - structure
     - end of a block, or a local of a new function
     - 0
     - 6

Results
-------

``make sim-periods`` (commit b3c1768, one build, runs at 941.2, 870 and 800 ps; shared machine):

.. list-table::
   :header-rows: 1

   * - Figure
     - 941.2 ps
     - 870 ps
     - 800 ps
   * - Runs passing
     - 12 of 12
     - 12 of 12
     - 12 of 12
   * - Twelve runs, two-state simulator
     - 15.0 s
     - 13.5 s
     - 13.1 s
   * - Twelve runs, four-state simulator (``make sim``)
     - 11.4 s
     -
     - 11.7 s
   * - Twelve runs in sign-off's simulator (walltime sum)
     - 17.3 s
     -
     - 18.5 s
   * - ``FIGURE ul_msps``
     - 469.4
     - 469.6
     - 469.6
   * - ``FIGURE dl_msps``
     - 1,866.2
     - 2,018.5
     - 2,195.1
   * - ``FIGURE playout_latency_cycles``
     - 6
     - 6
     - 6
   * - LEAD, ``SYMBOL_LEN0``, ``SYMBOL_LEN`` in ``test=fullsize``
     - 1911, 38460, 37907 (reset)
     - 2067, 41606, 41008
     - 2248, 45247, 44596

At 941.2 ps every log of the twelve runs equals the log of the 1.1.1 testbench at commit a0ba10d line
for line, apart from the first line, which now gives the period. The uplink stays bound by the lanes and
only the downlink burst rate scales with the clock. ``make sim-periods`` fails a run that does not report
the period it was given, and failed the 1.1.1 testbench at 800 ps that way.

Window sweeps
-------------

``make window-sweeps-periods`` (commit 80b3b6e) runs ``test=window`` and ``test=lock`` with the probe at
each period. Every sweep reaches both sides of its boundary at every period:

.. list-table::
   :header-rows: 1

   * - Sweep
     - 941.2 ps
     - 870 ps
     - 800 ps
   * - Latest edge, last on time / first late (cycles past LEAD)
     - +4 / -4
     - +4 / -4
     - +4 / -4
   * - Lock release, last early / first on time (cycles after the strobe)
     - 15 / 16
     - 15 / 16
     - 14 / 15
   * - Straddle, last on time / first late (cycles before the strobe)
     - 40 / 36
     - 40 / 36
     - 40 / 36
   * - Same cycle, headers with N / with N+1, in the strobe cycle
     - 27 / 37, 2
     - 28 / 36, 4
     - 31 / 33, 3

The 941.2 ps figures are those of release 1.1 (the record "Window sweeps at the release 1.1 depths").

Sign-off
--------

``signoff run --only lock,design,bench,coverage,mutants`` passed on commit 415435e with the design file as
it is (run function-941) and on a scratch copy of the same commit whose design file gives core_clk 0.8 ns
(run function-800). In function-800 sign-off's bench check reads "period_ns is 0.8; the runs applied 0.8
ns", and in function-941 "period_ns is 0.9412; the runs applied 0.941 ns".

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1.1 (signoff-08)
     - function-941
     - function-800
   * - Bench runs passing
     - 12 of 12
     - 12 of 12
     - 12 of 12
   * - Line coverage
     - 99.8%
     - 99.825% (1,142 of 1,144)
     - 99.825% (1,142 of 1,144)
   * - Branch coverage
     - 99.1%
     - 99.071% (533 of 538)
     - 99.071% (533 of 538)
   * - Mutants, all modules
     - 27 of 30
     - 27 of 30
     - 27 of 30
   * - Mutants, control logic
     - 19 of 20
     - 19 of 20
     - 19 of 20
   * - Survivors
     - 12, 16, 19, 110
     - 12, 16, 19, 110
     - 12, 16, 19, 110

The survivors are those of release 1.1 (the record "Mutants check and the transmit underflow run"), so
no new survivor needs a test. Each run took 12 min with 4 jobs.

Crossing FIFOs
--------------

The receive stress runs, the transmit credit runs and the depth derivations at 800 ps are in the record
"Stress runs at a core_clk of 800 ps". Both depths suffice at 800 ps (the receive FIFO derives 11 entries
of 16, the transmit FIFO 8 of 16). ``make stress-check-cases`` fails there: at 4 receive entries only
one of its three cases still fills the FIFO.

Not run
-------

- Sign-off's gate-level runs and power workload at 800 ps: they need a netlist and constraints at that
  period, which are the work of release 1.2.
- The twelve runs in the four-state simulator at 870 ps.
- A directed run with a packet classified in the strobe cycle (review finding R23) is not in the
  testbench. The same-cycle sweep samples 2 to 4 headers in the strobe cycle at each period, and every
  packet of it counts early on both sides, so it cannot tell a lagging symbol from a correct one.
