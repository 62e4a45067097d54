Stress runs for release 1.1
===========================

Release 1.1 has receive FIFOs of 33 bits x 16 entries, against the 12 entries that the plan derives
(section Crossing FIFO depths), and keeps the transmit FIFOs at 66 bits x 16, against a derived 8. We
checked both kinds in the simulator on their own stress testbenches: the receive FIFOs under MAC stalls
and lane phases, and the transmit credit loop under clock phases, frequency offsets and jitter at 16 and
8 entries.

Every figure below is from run stress-01, made at commit 77245bd with ``STRESS_DIR=build/stress_h/run``
and four threads:

.. list-table::
   :header-rows: 1

   * - Target
     - Result
     - Time
   * - ``make stress``
     - 17 of 17 cases pass
     - 20 s
   * - ``make stress-check-cases``
     - every case fails on the full flag, as it must
     - 5 s
   * - ``make stress-tx``
     - 16 of 16 cases pass at each of 16 and 8 entries
     - 20 s
   * - ``make stress-tx-check-cases``
     - every case fails, as it must
     - 13 s
   * - ``make stress-tx-margin``
     - every case bounded
     - 12 min 24 s

Receive FIFOs
-------------

``make stress`` now also fails when the full flag of a receive FIFO rises while its link is up. The lane
sees a FIFO full before an element is lost, so this is the stricter check. The 17 cases are those of
release 1.0, and all pass at 16 entries:

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
     - stress-01
   * - Receive FIFO entries as the lane sees them, worst case
     - 12
     - 4 (``phase_b``, ``step_*``, ``packet_2``, ``packet_2_ppm``, ``packet_1_ppm``)
   * - Lane cycles with a full flag up, all cases
     - 0
     - 0
   * - Elements lost
     - 0
     - 0
   * - Longest read stop of a stream, core cycles
     - 81
     - 35
   * - Longest RB in the packetizer, core cycles
     - 19
     - 13
   * - Longest wait of a packet word, core cycles
     - 2
     - 2

The last three figures are those of release 1.0, as expected, since only the FIFO depth changed.

``make stress-check-cases`` runs three of the cases with the testbench's receive FIFOs at 4 entries:

::

    stress phase_b: fail, exit 1, occupancy 4, full 32 cycles
    ERROR: tests/stress/stress_tb.sv:243: receive FIFO 1 full for 32 lane cycles
    stress step_2: fail, exit 1, occupancy 4, full 753 cycles
    stress step_17: fail, exit 1, occupancy 4, full 45 cycles
    17425561 stress_tb.dut.u_rx_lane3.u_watch: element lost, receive FIFO full
    case phase_b fails on the full flag as expected
    case step_2 fails on the full flag as expected
    case step_17 fails on the full flag as expected

In ``phase_b`` and ``step_2`` no element is lost and the occupancy stays below 12, so only the full flag
check fails them. ``step_17`` also loses one element on lane 3.

Transmit credit loop
--------------------

The transmit testbench plays full symbols (273 PRBs, 1,638 pairs a lane) on all four lanes, one strobe
a symbol, at the nominal periods of 0.9412 ns and 2.0346 ns unless a case sets offsets. No downlink
packets are sent, so the pairs are zeros. The playout issues and writes every PRB of a pass whether its
tag matches or not, so the credit loop runs as it does with data. At each slot decision inside a symbol,
until the symbol's last pair is written, a watch takes the fill that the lane sees, the pair it takes
included. An underflow slot is a fill of zero.

The 16 cases:

.. list-table::
   :header-rows: 1

   * - Cases
     - Clocks
   * - ``nominal_1`` to ``nominal_4``, ``nominal_long`` (8 symbols)
     - nominal periods, phases drawn from the seed
   * - ``phase_after``, ``phase_before``
     - start phases given at the two ends of the core period (0.01 ns and 0.93 ns, tx_clk at 0)
   * - ``back_to_back``
     - strobes 13,000 tx_clk cycles apart, less than a full symbol plays, so each pass starts as the
       last one ends and the lane goes from one symbol's last pair to the next one's first
   * - ``ppm_core_slow_100``, ``ppm_core_fast_100``, ``ppm_core_slow_300``, ``ppm_tx_fast_300``,
       ``ppm_core_slow_2000``
     - core_clk and tx_clk offset by up to 4,000 ppm from each other, so the phase drifts through a
       symbol
   * - ``jitter_100``, ``jitter_300``, ``jitter_600``
     - every core edge moved by up to half of 0.1, 0.3 or 0.6 ns, some with an offset

The periods are in the ratio 2.1617, so core edges fall at every phase of tx_clk within a few cycles in
every case. The seeds, offsets and jitter move where the playout's restarts fall against the lane's
slots. Every case passes at both depths, with no underflow slot, every symbol played with 1,638 pairs, no pair
dropped and no write refused:

.. list-table::
   :header-rows: 1

   * - Transmit depth
     - Cases that pass
     - Worst minimum fill at a slot decision
     - Largest fill at the writer
   * - 16
     - 16 of 16
     - 11
     - 16
   * - 8
     - 16 of 16
     - 3
     - 8

At 8 entries the lane still sees the pair it takes and two more at its worst decision. In
``nominal_1`` lane 0 made 4,887 such decisions, 816 of them at a fill of 3. The playout restarts when
it sees six entries free, which leaves two in the FIFO, and the new pairs arrive before the lane needs
them. At 16 it restarts with ten left, and the worst fill is 11.

Margin
~~~~~~

``make stress-tx-margin`` makes the read pointer reach the playout late by a number of core cycles
(``+pointer_delay``, forced onto the registered pointer of every transmit FIFO), and finds the largest
delay at which each case still passes:

.. list-table::
   :header-rows: 1

   * - Cases
     - Largest delay at 16
     - Largest delay at 8
   * - nominal, phases, back to back, offsets up to 300 ppm
     - 174 cycles
     - 36 cycles
   * - ``ppm_core_slow_2000``
     - 173
     - 36
   * - ``jitter_100``
     - 173
     - 35
   * - ``jitter_300``
     - 170
     - 34
   * - ``jitter_600``
     - 165
     - 31

At 8 entries 36 core cycles (33.9 ns, 2.1 slots) of extra latency are left. The two entries that remain
at the restart feed the next two slot decisions, so the new pair is needed three slots (48.8 ns) after
the pop that freed the sixth entry. The simulated round trip is therefore about 14.5 ns, against the
plan's worst of 19.4 ns, which includes about 3 ns for a late synchroniser on each side that a
simulation of the RTL never shows. With the plan's worst round trip, 8 entries leave 29.4 ns: the one
slot that the plan counts beyond 7 entries, and the 13.2 ns that 7 entries already leave. The 16-entry
figure is 138 cycles (8 slots) more, as the depth trial found for the pass end (record "Transmit FIFO
depth trial").

The jitter is drawn for every half period on its own, so the core phase wanders like a random walk
while the mean period stays at 0.9412 ns. A delay of many core cycles then spans a varying time, which
is why the margin in cycles shrinks with jitter, more at 16 than at 8.

Failing cases
~~~~~~~~~~~~~

``make stress-tx-check-cases`` takes the margin away in two ways:

.. list-table::
   :header-rows: 1

   * - Cases
     - Depth
     - Result
   * - all 16 cases
     - 4
     - every case fails with no symbol played. The credit of six free entries can never be met, so
       the playout never issues a PRB. This is a stalled loop, not an underflow.
   * - ``delay_37`` (pointer 37 cycles late), ``delay_40_ppm``, ``delay_40_jitter`` (40 cycles late)
     - 8
     - every case fails on underflow slots, 509 a lane in ``delay_37`` and 787 a lane in the others,
       from 1,177 ns on, and the third symbol does not finish in the run

::

    stress-tx depth 8 delay_37: fail, exit 1, minimum fill 0
    1177.2 ns tx_stress_tb.u_watch0: underflow slot in symbol 0
    every check case fails as expected

What was not covered
--------------------

* A synchroniser that resolves late is not simulated. The margins above are with every synchroniser
  taking its first edge.
* The transmit runs carry no downlink data, so they check the loop and the pair count, not the data.
  The testbench runs check the data at 16 entries, and at 8 in the depth trial.
* tx_clk runs without jitter, the receive clocks run at nominal, and offsets go to 2,000 ppm a clock.
* Every lane is linked throughout. Lanes that go down during a symbol, and resets during a pass, are
  left to the testbench runs at 16 entries.
* The margin search assumes that a case that passes at some delay passes at every smaller one. Only the
  bounds of each search were checked both ways.
* The receive cases are the 17 of release 1.0. No new random sweep was run at 16 entries.
* Only the four-state simulator was used, on the RTL. No gate-level run.
