Crossing handshake model
========================

``make model-handshake`` and ``make model-handshake-faults`` from an empty ``build/handshake`` at commit
6b661d2, with four threads on the project machine. They took 5 min 33 s (venv install, synthesis of the
pair at depths 16 and 32, three bench runs and the searches) and 2 min 7 s. The model, its events and
its checks are described in ``model/handshake/README.rst``.

Until now the recovery of a crossing FIFO from an arbitrary power-up state rested on three random-seed
gate-level runs. We now search the whole state graph of one pair, built from a gate netlist of the RTL
(``fhp_cdc_link`` on both sides, their status synchronisers, both ``fhp_reset_sync`` and the pointer
logic of ``fhp_cdc_fifo``). Any interleaving of the two clocks is allowed, with no bound on their ratio,
and each side's reset may be asserted and released at any time. A flop that samples a signal changing at
the same instant takes the old or the new value, per source.

What was searched
-----------------

.. list-table::
   :header-rows: 1

   * - Scope
     - State bits
     - Start states with a reset asserted
     - Reachable from them
     - Transitions
     - Power-up states
   * - link
     - 34 (32 flops, 2 reset ports)
     - 2,415,919,104
     - 4,310,165,417
     - 546,122,707,870
     - 268,435,456
   * - fifo, depth 16
     - 88 (82 flops, 2 reset ports, 4 flags)
     - 4.35 x 10^25
     - 7.74 x 10^25
     - 9.82 x 10^29
     - 3.02 x 10^23
   * - fifo, depth 32
     - 98 (92 flops, 2 reset ports, 4 flags)
     - 4.46 x 10^28
     - 7.92 x 10^28
     - 3.82 x 10^33
     - 3.09 x 10^26

From power-up the link scope reaches 1,086,360,742 states over 45,597,510,632 transitions. The same
forward set for the fifo scope was not built (at depth 16 it ran 25 minutes without settling), so its
safety was searched backwards: 4.01 x 10^24 states at depth 16 and 4.12 x 10^27 at depth 32 lead to a
failing check, and none of them is a power-up state.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - link
     - fifo 16
     - fifo 32
   * - No fair cycle outside the good state after the last release
     - pass
     - pass
     - pass
   * - Good state never left
     - pass
     - pass
     - pass
   * - Worst case, rounds to the good state
     - 22
     - 22
     - 22
   * - Safety checks from power-up
     - 1 of 1 pass
     - 10 of 10 pass
     - 10 of 10 pass

::

    recovery: every path with both clocks running reaches the good state (48 s)
    bound: at most 21 rounds without reaching the good state, so it is reached within 22 rounds (49 s)
    safety: 4007956694412237085081600 states lead to one of the 10 checks, none at power-up (54 s)
    observed: write side up while the read side clears: reachable
    observed: read side up while the write side clears: reachable
    model-handshake fifo 16: pass

A round ends once both clocks have ticked since it began. With free-running clocks each round takes at
most one period of the slower clock, so both sides are up, the status synchronisers are steady and every
pointer and pointer copy is zero within 22 x 2.0346 ns = 44.8 ns of the last release, for the receive
FIFOs (lane clock and core clock) and the transmit FIFOs (core clock and transmit clock) alike. The core
clock gives at most 48 edges in that time. The link scope has the same bound, so the pointers are zero
no later than the handshake settles. A clock that starts late or stops only delays the count.

One side can be up while the other still clears its pointer. This happens after a reset of one side,
when the other side walks up first and its partner has not yet seen UP. It does no harm, because the
clearing pointer is already zero: no power-up state reaches a push while the read side clears a pointer
that is not zero, nor the pop counterpart.

Replay of the simulator runs
----------------------------

Each bench run starts the pair from a random state, and every event of it is a successor in the model.
Every flop after every edge matches its next-state function.

.. list-table::
   :header-rows: 1

   * - Seed
     - Events
     - Resets asserted (wr, rd)
     - Events with both sides up
     - Pushes
     - Pops
     - Mismatches
   * - 1
     - 20,000
     - 22, 17
     - 4,426
     - 1,072
     - 955
     - 0
   * - 2
     - 20,000
     - 22, 17
     - 3,525
     - 862
     - 793
     - 0
   * - 3
     - 20,000
     - 20, 18
     - 3,490
     - 838
     - 742
     - 0

Faults
------

Each planted fault is reported, and the two edits listed as blind spots are not::

    fault no-settle-cycle: caught: safety FAIL: link up while own pointer clears, reached from 268435456 power-up states
    fault ready-ignores-partner-reset: caught: safety FAIL: link up while own pointer clears, reached from 268435456 power-up states
    fault no-reset-echo: caught: safety FAIL: push into a full FIFO, reached from 281474976710656 power-up states
    fault no-clear-on-partner-walk: caught: safety FAIL: push into a full FIFO, reached from 281474976710656 power-up states
    fault granted-kept-in-reset: caught: safety FAIL: push before both pointers cleared since write reset, reached from 281474976710656 power-up states
    fault flush-waits-for-up: caught: COUNTEREXAMPLE no recovery
    fault replay-no-reset-echo: caught: replay mismatch at event 6 (rd edge): not a successor in the model; u_fifo/u_rd_link/step[0] is 0, model gives 1
    blind spot single-stage-sync: no consequence, as listed
    blind spot reset-skips-walk: no consequence, as listed
    9 passed, 0 failed

The two blind spots say what the model cannot judge rather than what the RTL may drop. A missing second
synchroniser stage costs settling time, which the model does not measure. The Gray walk of the step on
reset did not matter to any check here, because the in-reset bit reaches the partner first, but it still
guards against a false UP if the reset bit and the step are ever sampled apart.

What is not covered
-------------------

* Hazards on a flop input, and the settling time of a metastable flop (so the MTBF).
* The storage and the data. Entries are followed by the pointers alone, with no data check.
* ``test_mode`` high.
* Traffic between the last release and the good state in the recovery check, since a FIFO in use never
  returns to zero pointers. The safety checks keep traffic on throughout.
* The other crossings of the block (the pulse synchronisers) and the top-level wiring of the eight FIFOs.
  One pair stands for all eight because they differ only in depth and width, and both depths were
  searched.

No counterexample was found, so there is nothing to turn into a bench test or an RTL change.
