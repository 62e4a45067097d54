Window sweeps at the release 1.1 depths
=======================================

The locked runs ``test=window`` and ``test=lock`` sweep the arrival time of downlink packets across four
classification boundaries. The testbench checks only that the played outcome never changes back along a
sweep, and it skips the points whose playout it cannot judge, so a sweep that no longer reaches one side
of its boundary would still pass. After release 1.1 (commit 4d51d68: receive FIFOs at 16 entries with
gated storage, transmit FIFOs at 16) we checked where each sweep crosses, on the RTL as released and on a
build copy with the transmit FIFOs at 8 entries.

How the sweeps were read
------------------------

The bench log gives no class per packet, so ``make window-sweeps`` runs the locked testbench unchanged
with a probe module as a second top. ``scripts/window_sweeps.py`` writes the probe into the build folder.
The probe prints the class that the classifier takes for every packet (with the distance d, the lock bit
and the LEAD flags behind it), every increment of ``DL_EARLY``, ``DL_ONTIME`` and ``DL_LATE``, every
strobe, and at the end the bench's own packet records (note, stream and which PRBs were seen played). The
script pairs the three in the order sent and fails on any mismatch between them. It then gives, for each
sweep, the last point on one side of the boundary and the first point on the other. It fails when a sweep
has no point on one side, when the bench did not pass, or when the log is cut short or holds a probe line
it cannot read. ``make window-sweeps-cases`` feeds it three doctored logs (the latest edge all on time, a
failed bench, a log cut before the packet records), and it refuses all three.

The side of a point is the class the counters took. The same-cycle sweep counts every packet early on
both sides, so there the side is the symbol that the classifier sampled. The class at the falling edge of
core cycle c uses the symbol and locks sampled in cycle c - 4, and the script checks for every point that
d = 3 goes with a sample before the strobe cycle and d = 2 with one in or after it.

Results
-------

``make window-sweeps`` at commit 64c0ee3 (RTL of 4d51d68), seed 1 as in sign-off, 8 s for both runs:

.. list-table::
   :header-rows: 1

   * - Sweep
     - Boundary
     - Points
     - Last point before
     - First point after
   * - Latest edge (``test=window``)
     - time left to the next strobe equal to LEAD
     - 9: 5 on time, 4 late
     - +4 cycles: on time, played
     - -4 cycles: late (within LEAD), not played
   * - Lock release (``test=lock``)
     - lock of N's parity released by its pass
     - 45: 16 early, 29 on time
     - 15 cycles: early (d = 2, lock), not played
     - 16 cycles: on time, played
   * - Straddle (``test=lock``)
     - lock of P set while the packet is written
     - 17: 11 on time, 6 late
     - 40 cycles: on time, 6 of 6 PRBs played
     - 36 cycles: late, 5 of 6 PRBs played
   * - Same cycle (``test=lock``)
     - strobe of N+1 in the classifier's sample
     - 64, all early: 27 with d = 3, 37 with d = 2
     - 13.0 cycles: d = 3, sampled one cycle before the strobe cycle
     - 13.5 cycles: d = 2 with the lock, sampled in the strobe cycle

Each sweep changes side exactly once. From the run::

    straddle (test=lock): lock of P set inside the packet; 17 points, 11 ontime, 6 late
      last before: 40: ontime, d = 1, played 6 of 6
      first after: 36: late (taken ontime), d = 1, played 5 of 6
      side changes along the sweep: 1
    same cycle (test=lock): strobe of N+1 in the classifier's sample; 64 points, 27 N, 37 N+1
      last before: 13: early, d = 3, played unknown, sampled 1 cycle before the strobe cycle
      first after: 13.5: early, d = 2, lock, played unknown, sampled in the strobe cycle
      side changes along the sweep: 1
      headers sampled in the strobe cycle: 2
    straddle: lock met before PRB 2, PRB 3, PRB 4, PRB 5, and after the last PRB; never before PRB 0, PRB 1
    window sweeps: pass, 4 sweeps cross their boundaries

Two headers (13.5 and 14.0 cycles) were sampled in the strobe cycle itself, where only the parser's
strobe term keeps the lock of N+1's parity set, and both counted early as the specification requires.

Transmit FIFOs at 8 entries
---------------------------

``make window-sweeps WINDOW_TX_DEPTH=8`` gives every sweep point with the same class at the same core
cycle, so no sweep moves. One packet outside the sweeps changes. In the part of ``test=lock`` where a
strobe arrives during a pass, the packet "N+2 for playout" is on time at 16 entries and early at 8, and
its six PRBs are not played. A second probe of the lock bits (run by hand on the same build copies)
shows the lock of N's parity falling 343 ns after N's strobe at 16 entries and 473 ns after it at 8,
because the pass waits longer for transmit credit, and the packet is sampled between the two. At 16
entries it was sampled only three core cycles after the release. The bench passes at both depths, so it
does not require this packet to play.

.. list-table::
   :header-rows: 1

   * - Packet
     - TX depth 16
     - TX depth 8
   * - The four sweeps (135 points)
     - as above
     - the same
   * - N+2 for playout
     - on time, 6 of 6 played
     - early, none played

The same two runs on a build copy of the release 1.0 RTL (commit e74d354, receive FIFOs at 32) print the
same probe lines as release 1.1, cycle for cycle.

Weak points
-----------

* The straddle sweep never puts the lock before PRB 0 or PRB 1. At its last point (16 cycles) the first
  two PRBs still play. The bench's check of that sweep follows the first PRB, which plays at every point,
  so that check cannot fail. The sweep's comment asks for the lock at every point of the packet, which
  needs offsets below 16 cycles. This is the same at release 1.0.
* In the lock release sweep the bench cannot judge playout at offsets 0 to 13, so its own check sees the
  early side only at 14 and 15. The point at offset 0 is early because time is not yet valid at the
  classifier, not because of the lock.
* Only seed 1 was run, in the four-state simulator. Sign-off runs the bench in Verilator, where the probe
  was not run.
* The table covers the four sweeps and the one packet above. The other single packets of both tests were
  compared between the two depths but not judged against their intent.
