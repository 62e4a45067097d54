Transmit FIFO depth trial
=========================

The transmit FIFOs of release 1.1 hold 16 pairs of 66 bits, twice the 8 entries that the plan derives
for a steady core_clk (section Crossing FIFO depths). Halving them needs the twelve locked testbench
runs to pass at 8 entries. Run tx-depth-01 tried this.

Run tx-depth-01 is ``make tx-depth-trial-cases`` at commit 77245bd, which first runs
``make tx-depth-trial``. The twelve testbench runs of ``design.json`` (seed 1) ran in the four-state
simulator with four threads, once on a copy of the top with ``TX_FIFO_DEPTH`` = 16 and once with 8.
The copies are made in ``build/tx_depth``, and only the parameter differs from the RTL. A probe of the
playout passes is bound into the top there. The trial and its cases took 32 s.

Runs
----

.. list-table::
   :header-rows: 1

   * - ``TX_FIFO_DEPTH``
     - Runs that pass
     - Runs that fail
   * - 16
     - 12 of 12
     - none
   * - 8
     - 11 of 12
     - ``test=tx_underflow``

From the trial's report:

::

    depth 8: 11 of 12 runs pass, failing test=tx_underflow
        test=tx_underflow: lane 1: symbol 20.6.1.12 (strobe at 18419.0 ns) never played
        test=tx_underflow: lane 2: symbol 20.6.1.12 (strobe at 18419.0 ns) never played
        test=tx_underflow: lane 3: symbol 20.6.1.12 (strobe at 18419.0 ns) never played
        test=tx_underflow: stream 0: DL_EARLY 3, DL_ONTIME 9, DL_LATE 0 do not fit 0/12/0 certain and 0 open packets
        test=tx_underflow: 3 lanes with a symbol never played, 7 packets counted early
    TX DEPTH TRIAL PASS

The trial passes because this is the result it expects. ``make tx-depth-trial-cases`` then judged the
same logs with the expectations swapped and judged a depth with no runs, and each judgement failed as it
must.

Why test=tx_underflow fails at 8 entries
----------------------------------------

The run plays five symbols of 36 PRBs on all four lanes and runs core_clk at 15 ns for 2.5 us in the
third symbol (tag 14604a). At 15 ns the playout needs 120 ns for a PRB, while a lane takes its six
pairs in 97.7 ns, so the lanes underflow at either depth. The depth sets how much.

* At 16 entries the playout restarts a PRB with 10 entries left (163 ns of lane time), about as long
  as its round trip at the slow clock (3 core edges and 8 core cycles at 15 ns, then the lane's
  crossing, about 170 ns). It keeps issuing PRBs nearly back to back and falls behind only by its rate.
  Each lane loses 25 slots.
* At 8 entries it restarts with 2 entries left (33 ns), so every PRB waits out most of the round trip.
  Each lane loses 83 slots, and ``TX_UNDERFLOW`` reads 83 (0x53) on every lane.

A lost slot moves the rest of the symbol one slot later, and the pass ends only when the lanes have made
room for its last PRB. The pass of 14604a therefore ends at 14,526.9 ns at 8 entries against 13,480.5 ns
at 16. That is about the 58 more lost slots (944 ns) and the 130 ns that 8 entries cost every pass. The
strobe of 14604b reached the core at 14,096.9 ns, before that pass ended. The testbench sends the
packets of 14604c (symbol 20.6.1.12) 150 ns after that strobe. 14604c has the parity of 14604a, which is
still locked, so the classifier counts 7 of its packets early (3, 3 and 1 on streams 0, 1 and 2). Lanes
3, 2 and 1 carry those streams (``LANE_MAP`` 0x1B) and play the symbol without its data. The testbench
reports it as never played and counts its zero pairs as underflow slots too (254, 368 and 368 on lanes 1
to 3, against 83 in ``TX_UNDERFLOW``). The pass of 14604b, held until 14604a ends, finishes 667 ns late.

The design does what its rules say here. The run's timing for the packets of the symbol after next
assumes the pass end of 16 entries, and the testbench is locked, so the transmit FIFOs stay at 16 in 1.1.

Pass end
--------

The probe prints the core cycle of every pass's end (``pass_done``, after which the lock drops) and the
time each lane pops the last pair of the pass. Figures from tx-depth-01, pass end counted in core cycles
from the strobe at the core:

.. list-table::
   :header-rows: 1

   * - Passes
     - PRBs
     - End at 16
     - End at 8
     - Later at 8
     - PRB 1 wait at 8
   * - ``test=lock``, 5 passes
     - 2
     - 18 cycles
     - 82 to 91 cycles
     - 64 to 73 cycles (60.2 to 68.7 ns)
     - 64 to 73 cycles, 4 lane pops
   * - ``test=lock``, 20 passes
     - 4
     - 149 to 162
     - 288 to 301
     - 138 to 139
     - 62 to 75, 4 pops
   * - ``test=fullsize``, 2 passes
     - 273
     - 28,070 and 28,072
     - 28,208 and 28,210
     - 138 (129.9 ns)
     - 73 and 75, 4 pops
   * - ``test=tx_underflow``, passes 0, 1 and 4
     - 36
     - 3,482 and 3,483
     - 3,621
     - 138 (129.9 to 130.8 ns)
     - 75, 4 pops
   * - ``test=tx_underflow``, pass 2 (slow core_clk)
     - 36
     - 13,480.5 ns
     - 14,526.9 ns
     - 1,046.4 ns
     - 76, 4 pops

At 8 entries every pass ends 119.0 to 119.8 ns (7.3 slots) before its lanes send its last pair, for
every pass size. At 16 the lead is 249.1 to 249.9 ns for passes of more than 16 pairs, and 179.9 to 188.5 ns
for the two-PRB passes, whose 12 pairs all fit.

Against the figures of the release plan:

* Two-PRB symbol, PRB 1 waits four lane pops for credit. Confirmed in all five passes.
* Two-PRB symbol, lock released about 62 cycles later than at 16. Corrected to 64 to 73 core cycles
  (60.2 to 68.7 ns). Four pops take four slots (65.1 ns) from the first, and the first pair waits at the
  lane for its next slot edge, so the figure moves with the phase of the lane's slots at the strobe.
* Full symbol, about 138 core cycles (8 lane slots, 130 ns) later. Confirmed: 138 cycles (129.9 ns) in
  both full passes, and 138 or 139 in every 4-, 6- and 36-PRB pass with core_clk at speed.

Not run
-------

* Only seed 1 of each run, as ``design.json`` lists them. The sign-off bench command, the two-state
  simulator and gate-level runs were not used at 8 entries.
* Only the transmit depth was changed. The copy keeps the transmit storage gated and the receive FIFOs
  at 16.
* The transmit credit loop at 8 entries is stressed on its own in the record "Stress runs for release
  1.1".
