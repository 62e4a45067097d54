Stress runs at a core_clk of 800 ps
===================================

The next grade runs core_clk at 800.0 ps (1.25 GHz) with the same RTL function, and the lane clocks stay
at 491.52 MHz (2.0345 ns). Release 1.1.1 has receive FIFOs of 16 entries and transmit FIFOs of 16, sized
for 941.2 ps (the plan, section Crossing FIFO depths). We ran the stress benches on the unchanged 1.1.1
RTL at both periods and repeated the depth derivations for the new clock ratio. Both depths suffice at
800 ps.

Runs
----

The benches now take core_clk's period from ``+period_ns``, which ``STRESS_PERIOD_NS`` sets. Run
stress-02 is every stress target at the default of 0.9412 ns, in ``build/stress``. Run stress-03 is the
same targets with ``STRESS_PERIOD_NS=0.8 STRESS_LIMIT=11``, in ``build/stress/p0.8``. Both ran at commit
d385da0 with four threads, one target at a time, on a machine shared with other runs.

.. list-table::
   :header-rows: 1

   * - Target
     - stress-02, 941.2 ps
     - Time
     - stress-03, 800 ps
     - Time
   * - ``make stress``
     - 17 of 17 pass
     - 16 s
     - 17 of 17 pass
     - 18 s
   * - ``make stress-check-cases``
     - every case fails on the full flag
     - 4 s
     - **fails**: only ``step_2`` raises the full flag at 4 entries
     - 3 s
   * - ``make stress-tx``
     - 16 of 16 pass at 16 and at 8 entries
     - 17 s
     - 16 of 16 pass at 16 and at 8 entries
     - 25 s
   * - ``make stress-tx-check-cases``
     - every case fails as it must
     - 22 s
     - every case fails as it must
     - 21 s
   * - ``make stress-tx-margin``
     - every case bounded
     - 8 min 51 s
     - every case bounded
     - 9 min 38 s

Run tx-depth-02 is ``make tx-depth-trial SIM_PERIOD_NS=0.8 TX_DEPTH_DIR=build/stress/p0.8/tx_depth`` at
commit 624f74d, whose testbench takes the period too. It took 26 s.

At 941.2 ps the runs give what stress-01 gave. Every log of stress-01 (71 of them, the check cases under
their new names) is the same line for line once the new period, measurement and probe lines and the
source line numbers are taken out, and each margin search ends at the same value.

Bench changes
-------------

* core_clk runs at ``+period_ns`` (default 0.9412). Each bench prints a ``STRESS core_clk period`` line,
  and every target fails a case whose line is missing or gives another period. Run with a case that
  sets ``+period_ns=0.9`` itself, ``make stress`` and ``make stress-tx`` failed it, and the check-case and
  margin targets failed when told to expect 0.9000 ns.
* ``phase_before`` gives its core phase as 0.9881 of the period (0.93 ns at 941.2 ps). The bench stops
  on a core phase outside one period, as the old 0.93 ns is at 800 ps.
* The late-pointer cases give the core side of the credit round trip in ns (``+core_side_ns``). The
  RTL's own part of it is 11 core cycles (3 edges of pointer synchroniser and conversion, 8 of
  restart), and the bench adds the rest as ``+pointer_delay`` at the run's period. The check cases at
  45.0 and 48.0 ns are 37 and 40 cycles late at 941.2 ps, as before, and 45 and 49 at 800 ps. The
  credit cases at 104.5 ns are 100 cycles late at 941.2 ps, as before, and 120 at 800 ps.
* The pass probe of the depth trial is bound into the transmit bench, and ``pass_lead.py`` reports the
  pass end against the last pair after ``make stress-tx``. It failed on a probe line it could not read,
  a pass with three lanes' last pairs, a log with no pass, a missing log and logs at two periods.

A late pointer given in plain ns does not work at both periods. At 800 ps eight entries hide 44 cycles,
so the old 37-cycle case, 34.8 ns, becomes 44 cycles and passes (``make stress-tx-check-cases`` failed
that way on the first try). What eight entries hide is a core side of about 44 ns at either period:

=======================  ===========================  ===========================
Depth                    941.2 ps (0.942 ns as run)   800 ps
=======================  ===========================  ===========================
8, last delay to pass    36 cycles                    44 cycles
8, core side hidden      47 cycles, 44.3 ns           55 cycles, 44.0 ns
16, last delay to pass   174 cycles                   207 cycles
16, core side hidden     185 cycles, 174.3 ns         218 cycles, 174.4 ns
=======================  ===========================  ===========================

Receive FIFO
------------

The writer is the lane, one element every 4 rx_fclk cycles (8.14 ns). The reader stops are set in core
cycles by the RTL and do not change. Their time does:

=====================================================  ==============  ==============
Figure                                                 941.2 ps        800 ps
=====================================================  ==============  ==============
One element, core cycles                               8.65            10.17
Longest read stop, 4 x 19 + 5 core cycles              81 (76.2 ns)    81 (64.8 ns)
Stop plus 4 cycles of read-side crossing               80.0 ns         68.0 ns
Elements that arrive in it, at most                    10              9
Freed entry seen one element late                      1               1
Write side out of reset before the read side           1               1
Derived depth                                          12              11
Power of two                                           16              16
Entries to spare at 16                                 4               5
=====================================================  ==============  ==============

Stops still do not add up. The 9 elements of a stop are fewer than the 12 of a RB, and the compressor
reads them at one a cycle, so the FIFO runs empty before the stream's next RB completes.

Against the bounds, the largest figures over the 17 cases:

=======================================  ================  =========  ================  =========
Figure                                   Bound, 941.2 ps   stress-02  Bound, 800 ps     stress-03
=======================================  ================  =========  ================  =========
Entries as the lane sees them            12                4          11                4
Lane cycles with a full flag up          0                 0          0                 0
Elements lost                            0                 0          0                 0
Longest read stop, core cycles           81                35         81                32
Longest RB in the packetizer, cycles     19                13         19                10
Longest wait of a packet word, cycles    2                 2          2                 2
=======================================  ================  =========  ================  =========

At 800 ps only ``step_2`` reaches 4 entries, and the other cases stay at 3 or less. The longest stop
(35 cycles in ``step_17``, 32 in ``step_2`` and the packet cases at 800 ps) lasts 33.0 ns and 25.6 ns.

``make stress-check-cases`` fails at 800 ps, and this is the one target that does. With receive FIFOs of 4
entries, ``phase_b`` and ``step_17`` keep 3 entries at most and never raise the full flag, so they pass
where they must fail::

    stress phase_b: pass, exit 0, core_clk 0.8000 ns, occupancy 3, full 0 cycles
    stress step_2: fail, exit 1, core_clk 0.8000 ns, occupancy 4, full 3 cycles
    stress step_17: pass, exit 0, core_clk 0.8000 ns, occupancy 3, full 0 cycles
    case phase_b: no full flag failure
    case step_2 fails on the full flag as expected
    case step_17: no full flag failure

``step_2`` loses no element and stays below the limit, so the full flag check is still seen to catch it
alone at 800 ps. We ran all 17 cases at 4 entries and 800 ps (``build/stress/p0.8/rx4_all``), and
``step_2`` is the only one that fills the FIFO. The same stops in core cycles are 15% shorter in time,
and the case set no longer stresses a FIFO of 4 entries. We left the check cases as they are rather than
narrow them to ``step_2``. A check set for 800 ps needs cases found by a sweep at that period.

Transmit FIFO
-------------

The playout writes the six pairs of a PRB in six core cycles of each eight-cycle PRB, 6.4 ns at 800 ps
against 7.5 ns, while the lane takes them in 97.7 ns. The credit round trip, worst case:

==============================================================  ==========================  ========  ======
Step                                                            Cycles                      941.2 ps  800 ps
==============================================================  ==========================  ========  ======
Read pointer to the playout                                     3 core edges, 4 if late     3.8 ns    3.2 ns
Restart to the FIFO write                                       8 core cycles               7.5 ns    6.4 ns
Write pointer to the lane, taken at its next slot edge          3 tx_clk edges, 4 if late   8.1 ns    8.1 ns
Round trip                                                                                  19.4 ns   17.7 ns
==============================================================  ==========================  ========  ======

The round trip is still longer than one slot (16.28 ns), so at least one entry must be left at the
restart. The derived depth stays 7, and 8 as a power of two. With the worst round trip, 8 entries leave
31.1 ns (29.4 ns at 941.2 ps) and 16 entries 161.3 ns (159.6 ns).

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound, 941.2 ps
     - stress-02
     - Bound, 800 ps
     - stress-03
   * - Worst fill at a slot decision, 16 entries
     - at least 1
     - 11
     - at least 1
     - 11
   * - Worst fill at a slot decision, 8 entries
     - at least 1
     - 3
     - at least 1
     - 3
   * - Underflow slots, refused writes
     - 0
     - 0
     - 0
     - 0
   * - Extra latency hidden at 8 entries, nominal clocks
     - 29.4 ns
     - 33.9 ns
     - 31.1 ns
     - 35.2 ns
   * - Extra latency hidden at 16 entries, nominal clocks
     - 159.6 ns
     - 163.9 ns
     - 161.3 ns
     - 165.6 ns
   * - Round trip, in simulation from the margin at 8
     - 19.4 ns
     - 14.0 to 14.9 ns
     - 17.7 ns
     - 12.8 to 13.6 ns

The extra latency is the largest ``+pointer_delay`` that passes (36 and 174 cycles at 941.2 ps, 44 and 207
at 800 ps) at the period as run. With jitter the margin in cycles shrinks as before, to 31 and 165 cycles
at 941.2 ps and 37 and 194 at 800 ps for ``jitter_600``. The simulated round trip is three slots less the
margin at 8 entries. It is shorter than the worst case because no synchroniser resolves late in
simulation. It is about 1.3 ns shorter at 800 ps, where its 11 core cycles take 1.6 ns less.

Pass end
~~~~~~~~

A pass of more pairs than the FIFO holds ends when the lane's pop that frees the sixth entry of its last
PRB has crossed and the playout has restarted. That part is counted in core edges, so the pass end
against the last pair is D slots less a number of core cycles, not of ns:

=====================================  ===================  ===================
Pass end before the last pair          941.2 ps             800 ps
=====================================  ===================  ===================
16 entries, ``make stress-tx``         249.0 to 250.0 ns    250.8 to 251.5 ns
8 entries, ``make stress-tx``          118.9 to 119.8 ns    120.6 to 121.3 ns
D slots less, core cycles              11.0 to 12.0         11.0 to 12.0
D slots less, ns                       10.4 to 11.3         8.8 to 9.6
16 entries, testbench, 36 to 273 PRBs  249.1 to 249.9 ns    251.0 to 251.5 ns
=====================================  ===================  ===================

The stress figures are over the 12 cases with nominal clocks (the 100 and 300 ppm cases run at them,
see below), 172 pass ends at each depth. Jitter of 0.6 ns spreads them to 9.3 to 12.4 cycles at 941.2 ps
and 10.2 to 12.9 at 800 ps. The testbench figures at 941.2 ps are those of run tx-depth-01, and those at
800 ps come from tx-depth-02, with core_clk at speed. The interface specification's "D x 16.28 ns less
about 11 ns" is therefore 11 to 12 core cycles, about 9 ns at 800 ps, and one cycle more when the read
pointer's synchroniser resolves late. A two-PRB pass still ends 18 core cycles after the strobe.

Run tx-depth-02 also repeats the depth trial's result at 800 ps. At 16 entries all twelve runs pass. At 8
``test=tx_underflow`` fails as at 941.2 ps, with three lanes that never play symbol 20.6.1.12 and 8
packets counted early, and a full pass ends 130.4 ns (163 core cycles) later than at 16. The transmit
FIFOs must stay at 16 entries at 800 ps too.

Periods as simulated
--------------------

The simulator rounds every half period to 1 ps. The benches therefore run core_clk at 0.942 ns for
0.9412 ns (850 ppm slow) and tx_clk and the lanes at 2.034 ns, as their new measured lines show. At 800
ps core_clk runs at exactly 0.800 ns. The offsets of 100 and 300 ppm in the transmit cases move no edge
at either period, so ``ppm_core_slow_100`` to ``ppm_tx_fast_300`` run with the nominal clocks and differ
from the nominal cases only in their phases. Only ``ppm_core_slow_2000`` (0.944 and 2.030 ns at 941.2
ps, 0.802 and 2.030 ns at 800 ps) and the jitter cases drift. The record "Stress runs for release 1.1"
counts the 100 and 300 ppm cases as drifting. The clock ratio still moves the core edges through every
phase of tx_clk within a few cycles in every case.

Not run or not checked
----------------------

* ``make stress-check-cases`` fails at 800 ps, as above. No new case was searched for.
* ``STRESS_LIMIT`` was set to 11 by hand for stress-03. Its default stays the 12 of 941.2 ps.
* The mutant targets, which run the credit cases under their new names, were not run. At 941.2 ps those
  cases are 100 cycles late, as before.
* A late synchroniser is not simulated, so the measured margins are those of first-edge synchronisers.
  The derivations above count the late edge.
* The receive cases are the 17 of release 1.0, found by sweeps at 941.2 ps. No sweep was run at 800 ps.
* Only the four-state simulator on the RTL. No gate-level run, and no timing at 800 ps.

Offsets that move edges, and check cases for both periods
---------------------------------------------------------

After core_clk moved to 800 ps in the design file, ``make stress-check-cases`` still failed there, and
the 100 and 300 ppm cases still ran with the nominal clocks. We changed the benches and the check
cases at commit 1a19d7f and ran every stress target but the margin search at both periods, with four
threads, one target at a time:

.. list-table::
   :header-rows: 1

   * - Target
     - stress-05, 941.2 ps
     - Time
     - stress-04, 800 ps
     - Time
   * - ``make stress``
     - 20 of 20 pass, worst 4 of 12 entries, never full
     - 21 s
     - 20 of 20 pass, worst 4 of 12 entries, never full
     - 27 s
   * - ``make stress-check-cases``
     - every case fails on the full flag
     - 4 s
     - every case fails on the full flag
     - 4 s
   * - ``make stress-tx``
     - 16 of 16 pass at 16 and at 8 entries
     - 22 s
     - 16 of 16 pass at 16 and at 8 entries
     - 23 s
   * - ``make stress-tx-check-cases``
     - every case fails as it must
     - 21 s
     - every case fails as it must
     - 21 s

Logs are in ``build/stress_800/p0.9412`` and ``build/stress_800/p0.8``. ``make stress`` ran with its
default limit of 12 entries.

Clock offsets
~~~~~~~~~~~~~

The benches scaled the half period by the offset and left the rounding to the simulator, which rounds
every delay to 1 ps. A half period of 400 ps at 100 ppm is 400.04 ps, so every offset below about
500 ppm was lost. The half periods are now whole picoseconds (471 ps for 941.2 ps, 400 ps for 800 ps,
1,017 ps for tx_clk and the lane clocks). The offset is kept as a remainder and paid out as 1 ps
steps, so no edge is more than 0.5 ps from where the offset puts it. Each bench prints the drift of
every clock over the run against whole nominal periods, and fails a case whose drift is more than
1 ps from what its offset gives. The jitter of a core edge is rounded to 1 ps before it is applied, and
its sum is taken out of the core_clk drift. The make targets also fail a case named
``ppm_<clock>_<slow|fast>_N`` whose named clock did not drift by N ppm to the nearest ppm.

======================  =============================  ===========  ============
Case                    core_clk                       tx_clk       Offsets, ppm
======================  =============================  ===========  ============
``ppm_core_slow_100``   10.006 ns                      -10.008 ns   +100, -100
``ppm_core_fast_100``   -10.010 ns                     10.008 ns    -100, +100
``ppm_core_slow_300``   30.016 ns                      0            +300, 0
``ppm_tx_fast_300``     0                              -30.025 ns   0, -300
``ppm_core_slow_2000``  199.369 ns                     -200.166 ns  +2000, -2000
``jitter_300``          5.006 ns (5.005 ns at 800 ps)  0            +50, 0
``jitter_600``          0                              -5.004 ns    0, -50
======================  =============================  ===========  ============

The drifts are over the whole run, about 100 us, which is 106,223 core cycles at 941.2 ps and
125,078 at 800 ps in ``ppm_core_slow_100``, and 49,204 tx_clk cycles. Every figure is the named offset
to 0.01 ppm at both periods. At 941.2 ps the offset is against the 942 ps that runs. The lane offsets
of the receive cases (16 to 88 ppm) now move their edges too, for example 6.523 ns on lane 2 of
``packet_1_ppm`` (88.0 ppm), and are checked the same way.

The name check was seen to fail twice (run stress-06). With ``ppm_core_slow_100 +core_ppm=0`` the bench
passes, since core_clk drifts by the 0 ppm it was given, and make fails the case::

    build/stress_800/bad/tx8/ppm_core_slow_100.log: core_clk drift 0.00 ppm, the case name gives 100 ppm
    stress-tx depth 8 ppm_core_slow_100: fail, exit 0, core_clk 0.8000 ns, minimum fill 3, drift core_clk 0.00 ppm, tx_clk -100.00 ppm

With the bench of commit 1a273dc, which prints no drift, all five ppm cases failed at both depths
(``drift none``) and the other 22 runs passed. The logs of that bench equal the new ones line for line,
once the drift lines are taken out, for every case with neither offset nor jitter: the nominal,
phase and back-to-back transmit cases and the 14 receive cases without lane offsets. The jitter cases
differ because the jitter is now rounded before it is applied.

Receive check cases
~~~~~~~~~~~~~~~~~~~

The MAC stall and the window of random ready were already given in ns. The random ready level was
drawn once a core cycle, and is now drawn on a grid of 1 ns (``+toggle_step``), so a case drives the
same ready waveform at either period. This did not move the fill, however. Run with no MAC stall and
no random ready at all (run stress-sweep-01), ``phase_b``, ``step_17`` and ``step_2`` still fill 4 entries
at 941.2 ps (full for 32, 52 and 753 lane cycles, against 32, 45 and 753 with them), and ``phase_b`` and
``step_17`` still stop at 3 at 800 ps. The stops that fill these FIFOs are set by the lanes' phases and
the packet length, in core cycles, and not by the MAC.

We therefore searched for new cases at 800 ps with ``tests/stress/sweep.py`` at 4 entries (run
stress-sweep-01):

==================================================  =====  =========================
Cases drawn                                         Runs   Filled 4 entries at 800 ps
==================================================  =====  =========================
Lanes at spread phases, 17-PRB packets              60     0 (at most 3)
Lanes at spread phases, 2-PRB packets               40     0 (at most 3)
Lanes in step, 17-PRB packets                       60     0 (3 in every run)
Lanes in step, 1-PRB packets                        40     0 (3 in every run)
Lanes in step, 1, 2 or 17-PRB packets               40     9, all of them 2-PRB
==================================================  =====  =========================

Every one of the nine also filled 4 entries at 941.2 ps. We took three of them as the new check
cases and added them to ``cases.txt``:

=================  ===============================================  ==============  ============  ============
Case               Lanes and MAC                                    Full, 941.2 ps  Full, 800 ps  Longest hold
=================  ===============================================  ==============  ============  ============
``step_2_stall``   lane 2 0.2 ns behind, 2.9 us stall               801 cycles      104 cycles    32 cycles
``step_2_toggle``  lane 2 10 ps behind, stall, 7.2 us of 90% ready  816 cycles      108 cycles    32 cycles
``step_2_early``   lane 2 0.2 ns ahead, 3.0 us stall                801 cycles      42 cycles     32 cycles
=================  ===============================================  ==============  ============  ============

The full cycles are those of stress-05 and stress-04. No element is lost in any of them at 4 entries,
so only the full flag check catches them. A read hold of 32 core cycles lasts 25.6 ns at 800 ps, just
over three elements of 8.14 ns, and 2-PRB packets with the lanes in step give it again and again. The
old ``step_17`` held 35 cycles at 941.2 ps but only 29 at 800 ps, and lost one element at 4 entries at
941.2 ps. None of the new cases loses an element, so a loss at 4 entries is no longer part of the check.

At 16 entries every receive case passes at both periods. The worst occupancy as the lane sees it:

====================================================================  ========  ======
Cases                                                                 941.2 ps  800 ps
====================================================================  ========  ======
``stall_*`` (7), ``phase_a``                                          1         1
``packet_17``                                                         2         2
``phase_ppm``                                                         3         2
``phase_b``, ``step_17``, ``step_1``, ``packet_2``, ``packet_*_ppm``  4         3
``step_2``, ``step_2_stall``, ``step_2_toggle``, ``step_2_early``     4         4
====================================================================  ========  ======

Transmit FIFOs with the offsets in
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every transmit case passes at 16 and 8 entries at both periods. The worst fill at a slot decision is
11 and 3 in every case but ``jitter_600`` at 941.2 ps, which now reaches 10 and 2:

=================================================  ==========  ==========  ==========  ==========
Cases                                              16, 941.2   8, 941.2    16, 800     8, 800
=================================================  ==========  ==========  ==========  ==========
nominal, phases, back to back, every ppm case      11          3           11          3
``jitter_100``, ``jitter_300``                     11          3           11          3
``jitter_600``                                     10          2           11          3
=================================================  ==========  ==========  ==========  ==========

The lower fill in ``jitter_600`` comes from the new rounding of its jitter, which gives another walk
of the core phase. It stays above the bound of one entry. The pass ends against the last pair:

========================  =======================  =======================
Pass end, make stress-tx  941.2 ps (stress-05)     800 ps (stress-04)
========================  =======================  =======================
16 entries                248.2 to 250.4 ns        250.4 to 251.7 ns
8 entries                 118.4 to 119.8 ns        119.6 to 121.5 ns
D slots less, cycles      10.5 to 13.0             10.8 to 13.2
========================  =======================  =======================

These now cover all 16 cases, 220 pass ends a depth, where stress-02 and stress-03 took the 12 with
nominal clocks.

Not run or not checked
~~~~~~~~~~~~~~~~~~~~~~

* ``make stress-tx-margin`` was not run after the change, so the margins above are still those of
  stress-02 and stress-03. The ppm and jitter cases may now give other margins.
* The mutant targets were not run.
* No case was found at 800 ps that fills 4 entries with 17-PRB packets or with the lanes at spread
  phases. The sweep is a draw of 240 cases, not a bound.
* ``STRESS_LIMIT`` stayed at 12 at both periods, as asked. The 800 ps derivation gives 11, and no case
  came near either.
* The offsets move the edges of the clocks only. The 941.2 ps core_clk still runs at 942 ps.

For the plan
------------

A paragraph for the plan, section Crossing FIFO depths:

    At a core_clk of 800 ps, with the lanes at 491.52 MHz, an element takes 10.17 core cycles. The
    longest read stop stays 81 core cycles but lasts 64.8 ns, and with 4 cycles of read-side crossing
    9 elements arrive in it, so the receive FIFO needs 11 entries and 16 leave 5 to spare. The
    transmit round trip falls to 17.7 ns (3.2 ns and 6.4 ns in core edges, 8.1 ns in tx_clk edges),
    still over one slot, so the transmit FIFO needs 7 entries, 8 as a power of two. A pass of more
    than D pairs ends D x 16.28 ns less 11 to 12 core cycles before its lanes send the last pair, 251
    ns at D = 16. The locked run ``test=tx_underflow`` still fails at 8 transmit entries, so both
    kinds stay at 16 (runs stress-03 and tx-depth-02, commits d385da0 and 624f74d).
