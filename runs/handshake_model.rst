Crossing handshake model
========================

``make model-handshake`` and ``make model-handshake-faults`` from an empty build folder at commit cede040,
whose RTL is that of release 1.1 (commit 4d51d68), with four threads on the project machine. They took
9 min 16 s (venv install, synthesis of the pair at depths 16 and 8, six bench runs, the searches and six
replays) and 3 min 18 s, with other runs sharing the machine (load average about 14 on 15 cores). The
first run of the model, at commit 6b661d2 on the release 1.0 RTL at depths 16 and 32, took 5 min 33 s
and 2 min 7 s. The model, its events and its checks are described in the model's own notes (Crossing
handshake model, sections State bits, Events and Checks).

We search the whole state graph of one crossing FIFO pair, built from a gate netlist of the RTL
(``fhp_cdc_link`` on both sides, their status synchronisers, both ``fhp_reset_sync`` and the pointer
logic of ``fhp_cdc_fifo``). Any interleaving of the two clocks is allowed, with no bound on their ratio,
and each side's reset may be asserted and released at any time. A flop that samples a signal changing at
the same instant takes the old or the new value, per source.

Depths and storage in release 1.1
---------------------------------

Release 1.1 has every crossing FIFO at 16 entries. The receive FIFOs went from 32 to 16, and 8 entries
were tried for the transmit FIFOs and dropped, so we searched 16 and 8.

Both FIFO kinds now write their storage through a clock gate per entry (``GATED``), opened by the push
to that entry, with ``test_en`` (scan enable at the top) opening every gate. The pair is built as in the
block, with ``test_en`` low. The gates read the write pointer and the push and drive only the storage,
and the storage drives only the read data, which the pair leaves open. So the storage, the gates and
their latches drop out, and the netlist keeps the same 82 flops at depth 16 as in release 1.0. We
compared the netlists by hand with Yosys (``equiv_simple -seq 1`` after ``async2sync``, flops matched by
name):

.. list-table::
   :header-rows: 1

   * - Netlist against the release 1.1 pair
     - Depth
     - Points proven
   * - release 1.0 pair (RTL and pair as at commit 6b661d2)
     - 16
     - 232 of 232
   * - release 1.1 pair built with ``GATED`` = 0
     - 16
     - 234 of 234
   * - release 1.1 pair built with ``GATED`` = 0
     - 8
     - 214 of 214
   * - planted fault no-reset-echo
     - 16
     - 288 of 298 (differs, as it must)

The write data of the pair now comes from a port rather than a constant. With the data tied to 0,
synthesis folded a storage bit to a constant, so a storage bit read by the handshake would have gone
unseen. With the port it stays in the netlist with its gate latch, which the model refuses. The new
planted fault storage-feeds-push shows this.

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
     - States leading to a failing check
     - Search time
   * - link
     - 34 (32 flops, 2 reset ports)
     - 2,415,919,104
     - 4,310,165,417
     - 546,122,707,870
     - 268,435,456
     - 41,877,504
     - 17 s
   * - fifo, depth 16
     - 88 (82 flops, 2 reset ports, 4 flags)
     - 4.35 x 10^25
     - 7.74 x 10^25
     - 9.82 x 10^29
     - 3.02 x 10^23
     - 4.01 x 10^24
     - 81 s
   * - fifo, depth 8
     - 78 (72 flops, 2 reset ports, 4 flags)
     - 4.25 x 10^22
     - 7.56 x 10^22
     - 2.98 x 10^26
     - 2.95 x 10^20
     - 3.88 x 10^21
     - 49 s
   * - fifo, depth 32 (release 1.0, commit 6b661d2)
     - 98 (92 flops, 2 reset ports, 4 flags)
     - 4.46 x 10^28
     - 7.92 x 10^28
     - 3.82 x 10^33
     - 3.09 x 10^26
     - 4.12 x 10^27
     - not recorded

The link scope and the fifo scope at depth 16 give the same counts as in release 1.0. From power-up the
link scope reaches 1,086,360,742 states over 45,597,510,632 transitions. The same forward set for the fifo
scope is too large to build, so its safety is searched backwards, and none of the states that lead to a
failing check is a power-up state.

Results
-------

.. list-table::
   :header-rows: 1

   * - Depth
     - Used by
     - Rounds to the good state
     - Time to recover
     - Safety checks from power-up
   * - link scope
     - every FIFO
     - 22
     - 44.8 ns
     - 1 of 1 pass
   * - 16
     - receive and transmit FIFOs
     - 22
     - 44.8 ns
     - 10 of 10 pass
   * - 8
     - transmit FIFOs as tried
     - 22
     - 44.8 ns
     - 10 of 10 pass
   * - 32 (release 1.0)
     - receive FIFOs before release 1.1
     - 22
     - 44.8 ns
     - 10 of 10 pass

At every depth there is no fair cycle outside the good state after the last release, and the good state
is never left. From the depth 8 run::

    recovery: every path with both clocks running reaches the good state (40 s)
    bound: at most 21 rounds without reaching the good state, so it is reached within 22 rounds (43 s)
    safety: 3877243568080846651392 states lead to one of the 10 checks, none at power-up (47 s)
    observed: write side up while the read side clears: reachable
    observed: read side up while the write side clears: reachable
    model-handshake fifo 8: pass

A round ends once both clocks have ticked since it began. With free-running clocks each round takes at
most one period of the slower clock, so both sides are up, the status synchronisers are steady and every
pointer and pointer copy is zero within 22 x 2.0346 ns = 44.8 ns of the last release, for the receive
FIFOs (lane clock and core clock) and the transmit FIFOs (core clock and transmit clock) alike. The link
scope alone has the same bound, so the pointers are zero no later than the handshake settles, at every
depth searched. A clock that starts late or stops only delays the count.

One side can be up while the other still clears its pointer. This happens after a reset of one side,
when the other side walks up first and its partner has not yet seen UP. It does no harm, because the
clearing pointer is already zero: no power-up state reaches a push while the read side clears a pointer
that is not zero, nor the pop counterpart.

Replay of the simulator runs
----------------------------

Each bench run starts the pair from a random state, and every event of it is a successor in the model of
its depth. Every flop after every edge matches its next-state function. The same seed draws the same
events at both depths, so only the traffic differs.

.. list-table::
   :header-rows: 1

   * - Depth
     - Seed
     - Events
     - Resets asserted (wr, rd)
     - Events with both sides up
     - Pushes
     - Pops
     - Mismatches
   * - 16
     - 1
     - 20,000
     - 22, 17
     - 4,426
     - 1,072
     - 955
     - 0
   * - 16
     - 2
     - 20,000
     - 22, 17
     - 3,525
     - 862
     - 793
     - 0
   * - 16
     - 3
     - 20,000
     - 20, 18
     - 3,490
     - 838
     - 742
     - 0
   * - 8
     - 1
     - 20,000
     - 22, 17
     - 4,426
     - 969
     - 886
     - 0
   * - 8
     - 2
     - 20,000
     - 22, 17
     - 3,525
     - 767
     - 730
     - 0
   * - 8
     - 3
     - 20,000
     - 20, 18
     - 3,490
     - 750
     - 703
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
    fault storage-feeds-push: caught: netlist: cell $auto$ff.cc:337:slice$486 of type $_DLATCH_N_ is not handled
    fault replay-no-reset-echo: caught: replay mismatch at event 6 (rd edge): not a successor in the model; u_fifo/u_rd_link/step[0] is 0, model gives 1
    blind spot single-stage-sync: no consequence, as listed
    blind spot reset-skips-walk: no consequence, as listed
    10 passed, 0 failed

The two blind spots say what the model cannot judge rather than what the RTL may drop. A missing second
synchroniser stage costs settling time, which the model does not measure. The Gray walk of the step on
reset did not matter to any check here, because the in-reset bit reaches the partner first, but it still
guards against a false UP if the reset bit and the step are ever sampled apart.

What is not covered
-------------------

* Hazards on a flop input, and the settling time of a metastable flop (so the MTBF).
* The storage, its clock gates and the data. Entries are followed by the pointers alone, with no data
  check, and the storage is shown to be outside the handshake only by its dropping out of the netlist.
* ``test_mode`` or ``test_en`` high.
* Traffic between the last release and the good state in the recovery check, since a FIFO in use never
  returns to zero pointers. The safety checks keep traffic on throughout.
* The other crossings of the block (the pulse synchronisers) and the top-level wiring of the eight FIFOs.
  One pair stands for all eight because they differ only in width, now that all are 16 entries deep.
* The netlist comparisons above were run by hand and are not part of ``make model-handshake``.

No counterexample was found, so there is nothing to turn into a bench test or an RTL change.
