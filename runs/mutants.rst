Mutants check and the transmit underflow run
============================================

The mutants check of sign-off draws 30 mutants over all modules and 20 in control logic, runs every
bench run against each, and needs 26 and 14 of them caught. We ran it with the checks it needs:

::

    signoff run signoff/sennar_fhp.toml --only lock,design,bench,mutants -j 2 --out build/verif/signoff

once on commit 8fde8e3, which adds ``test=tx_underflow``, and once on the tree of commit c6e387f, which
has the same RTL and the bench before it (there without ``lock``, which needs the project's own
checkout). Both runs drew the same 50 mutants with the default seed, and every bench run passed with
no mutant on.

.. list-table::
   :header-rows: 1

   * - Draw
     - Bar
     - c6e387f
     - 8fde8e3
   * - All modules
     - 26 of 30
     - 28 of 30
     - 29 of 30
   * - Control logic
     - 14 of 20
     - 16 of 20
     - 19 of 20

The twelve runs took 7.0 s together in the sign-off simulator, 0.59 s of it in ``test=tx_underflow``.

Transmit underflow
------------------

``TX_UNDERFLOW`` had only been checked at 0, and every mutant in the underflow path survived, so the
path was taken as out of reach of the ports. It can be reached. Playout issues six element pairs in
eight core cycles, and a lane takes one pair every eight tx_clk cycles (16.28 ns), so once core_clk
runs slower than 12.2 ns a cycle, playout falls behind and the transmit FIFOs empty inside a symbol.

``test=tx_underflow`` does this:

- It resets the transmit side once, so that each underflow crossing comes up through a handshake
  walked from ``STEP_UP`` and not only from its start state.
- It plays five symbols of 36 PRBs on all four lanes, with ``LANE_MAP`` 0x1B and data in every PRB
  from the second symbol on.
- It runs core_clk at 15 ns from 1.2 us after the third strobe for 2.5 us, while tx_clk runs on.
- From the second symbol on, the lane monitors take every pair of 16 zero nibbles with the frame bit
  low out of the symbol as an underflow slot and compare the rest with the reference model. The
  data around the slots must come in order, and the symbol must end with all its PRBs.
- ``TX_UNDERFLOW[l]`` must equal the slots seen on lane l, every slot must fall in the third symbol,
  and the fourth and fifth symbols must play whole.

Each lane sent 25 zero pairs, all in the third symbol, and ``TX_UNDERFLOW`` read 25 on every lane.

The slow period is kept below one lane slot on purpose. The underflow pulses cross to core_clk as a
toggle (``fhp_pulse_sync``), and two toggles between core_clk samples cancel, so the rule of one count
per zero pair holds only while core_clk runs at least once a slot. Two variants of the run, made in
the four-state simulator on a copy of the bench and not kept, show the limit, and show that the
count check fails when counts are lost:

.. list-table::
   :header-rows: 1

   * - core_clk in the slow part
     - Zero pairs a lane
     - ``TX_UNDERFLOW``
     - Result
   * - 15 ns for 2.5 us (the run)
     - 25
     - 25
     - pass
   * - 20 ns for 1.5 us
     - 33
     - 27
     - fail
   * - stopped for 0.6 us
     - 26
     - 2
     - fail

Both variants failed on the counters alone, for example
``register 0x1a0 (TX_UNDERFLOW[0]): read 0x00000002, expected 0x0000001a``. The zero pairs and the
symbols after them passed. The interface specification does not say what the counter does while
core_clk is stopped or slower than a slot, so this stays open for the specification.

The new run catches four mutants that survived before. First failures from the check's run logs:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - First failure
   * - 23 (all)
     - ``partner_step[1]`` inverted in ``partner_step != STEP_UP``, in the clear of lane 3's underflow
       crossing (source side)
     - ``register 0x1ac (TX_UNDERFLOW[3]): read 0x00000000, expected 0x00000019``
   * - 90 (control)
     - ``slot_end && in_symbol && fifo_rd_empty`` stuck at 0, in ``underflow_q`` of transmit lane 1
     - ``register 0x1a4 (TX_UNDERFLOW[1]): read 0x00000000, expected 0x00000019``
   * - 96 (control)
     - the value after ``if (granted)`` stuck at 0, in ``granted`` of lane 1's underflow crossing (source
       side)
     - ``register 0x1a4 (TX_UNDERFLOW[1]): read 0x00000000, expected 0x00000019``
   * - 104 (control)
     - the arm ``if (partner_echo == STEP_RESET)`` never taken, in ``step`` of lane 2's underflow
       crossing (source side)
     - ``register 0x1a8 (TX_UNDERFLOW[2]): read 0x00000000, expected 0x00000019``

Mutant 104 needs the transmit reset at the start of the run. In the check's runs every flop starts
at 1, so the step starts at ``STEP_CLEAR`` and its first reset takes it to ``STEP_FLUSH``, and
the crossing comes up without the mutated arm. Only a reset from ``STEP_UP`` passes through
``STEP_RESET``.

Playout tag-valid reset
-----------------------

Mutant 103 removes the reset of ``tag_valid`` in ``fhp_playout`` (line 186). It survived in run
signoff-01 and in a run on commit 52236bb made with ``-j 4``. In both runs above the check's own proof
finished and found it equivalent, so it was replaced. We found no test that can catch it, for these
reasons:

- While reset is held, ``tag_valid`` still shifts, and its input is 0 from the first reset edge,
  because ``pass_active`` is reset. It differs from the real register only in the first two cycles
  after a reset of two edges, the shortest that the reset synchroniser gives.
- ``tag_valid`` only enables loads of ``read_word``, ``play_valid`` and ``exponent``, and the clock
  gate in front of them. Every PRB of every pass loads ``play_valid`` and ``exponent`` from its own
  tag word before its first pair uses them.
- No pass can start before the initialisation pass ends, 273 cycles after a core reset.

With the change applied to a copy of the RTL (``tag_valid`` takes its shifted value in the reset
branch as well), all twelve runs pass in the four-state simulator. We then proved it with a miter of
``fhp_playout`` against that copy in SymbiYosys with ``abc pdr``. Every input is free, ``init_done``
included, both copies start from zeros as in the check's own proof, and the clock gate is replaced by
the plain clock. That replacement is exact, because each register behind the gate has its own load
enable, and each of those enables is part of the gate's enable. Every output of the module was proved
equal in 115 s. The same miter with the ``pair_valid`` reset removed instead fails at step 8, so it
can fail. The miter is not kept in the repository, and no test was added for this mutant.

Survivors
---------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Reason
   * - 16 (all)
     - ``src_toggle`` of lane 2's underflow crossing cleared to 1 instead of 0
     - The clear acts only while the destination link is down, in the last cycles of a handshake walk
       or while the destination is in reset. The destination's edge detector takes the new level
       before its link comes up, one cycle after it sees ``STEP_UP``, so no count results.
   * - 110 (control)
     - ``sync_meta`` of the receive lane 2 reset synchroniser never reset
     - The first stage of a synchroniser. Without its reset, lane 2 leaves reset one rx_fclk2 cycle
       earlier. The specification only says that the release is in step with the clock, and the
       scoreboard takes a symbol that starts within 40 ns of a receive reset release as optional, so
       no run may judge that cycle.

The reasons for 16 and 110 come from reading the RTL. No proof was run for them, and the check's own
proof did not finish on either.

Release 1.1 survivors
---------------------

The function run of the 1.1 RTL (commit 4d51d68, which later commits leave unchanged) caught 26 of 30
mutants over all modules (86.7%, bar 85%) and 17 of 20 in control logic (85%, bar 70%). Seven
survived. Unlike in 1.0, the check tried none of them for equivalence. Its prover reads the crossing
FIFO storage, now written per entry through a clock gate, as a memory that it cannot model:

::

    Cannot find the model for subcircuit $mem_v2.

We took up each survivor with ``make mutant-survivors``. It applies the change to a renamed copy of the
module, which a copy of the parent instantiates at the mutated instance alone, and then kills, proves
or lists the mutant. The run below is mutants-01, made on commit eca766b with
``MUTANT_DIR=build/mutants_h``. It took 6 min 41 s on three threads.

.. list-table::
   :header-rows: 1
   :widths: 10 30 40 12 8

   * - Mutant
     - Change
     - Answer
     - Run
     - Commit
   * - 2 (all)
     - ``in_symbol`` stuck at 0 in ``~in_symbol`` of ``drop_entry``, transmit lane 3
     - Proved equal. ``drop_entry`` only feeds ``fifo_rd_en = take_entry | drop_entry``, which is
       ``slot_end & fifo_link_up & ~fifo_rd_empty`` with or without the change.
     - mutants-01, ``mutant-proofs``
     - eca766b
   * - 11 (all)
     - bit 3 of ``in_flight + 6`` inverted in lane 0's credit compare of ``fhp_playout``
     - Killed by the three credit cases of the transmit stress runs, each with 1,512 underflow slots on
       every lane.
     - mutants-01, ``mutant-kill-11``
     - eca766b
   * - 16 (all)
     - ``src_toggle`` of lane 2's underflow crossing cleared to 1 instead of 0
     - Proved equal, with both clocks free. Listed with a reason in 1.0.
     - mutants-01, ``mutant-proofs``
     - eca766b
   * - 19 (all)
     - core_clk inverted at the clock pin of the gate of entry 4 in transmit FIFO 2
     - Listed as timing only. The entry is written half a core cycle early with the same data.
       All 16 transmit stress cases at 16 entries pass on the copy.
     - mutants-01, ``mutant-listed-19``
     - eca766b
   * - 103 (control)
     - the reset of ``tag_valid`` in ``fhp_playout`` never taken
     - Proved equal by the playout miter, as in 1.0.
     - mutants-01, ``mutant-proofs``
     - eca766b
   * - 106 (control)
     - ``play_hit[0]`` stuck at 1 as the condition that loads ``req_wd[0]`` in ``fhp_reorder_buf``
     - Proved equal at the macro pins by the reorder miter. The mutant's ``req_wd[0]`` differs only in
       cycles in which macro 0 does not write.
     - mutants-01, ``mutant-proofs``
     - eca766b
   * - 109 (control)
     - ``pair_valid[4]`` stuck at 1 as the load condition of ``sample`` in ``fhp_playout``
     - Proved equal with the transmit data compared while it is written. ``sample`` also loads on the
       other gated edges, but the last load before each FIFO write is the one for that pair.
     - mutants-01, ``mutant-proofs``
     - eca766b

Mutant 11
~~~~~~~~~

The check's netlist gives each lane's compare an adder of its own, and the mutant inverts bit 3 of lane
0's. With ``FREE_BITS`` at 5, the free count that lane 0 needs becomes 14 with no pair in flight and
15 with one, and drops to ``in_flight - 2`` with two or more. Lanes 1 to 3 still hold the right
count, so no write is lost. Lane 0's stricter count stops the playout until its FIFO is down to two
entries, as the 8-entry FIFO does. Every stress case of ``make stress-tx`` still passes at 16
entries on the mutant, only with a worst fill of 3 in place of 11, which no case checks.

``make stress-tx-margin`` on the mutated copy, on the same commit, gives the margins of 8 entries in
run stress-01. The read pointer may reach the playout 36 core cycles late in ``nominal_1`` and 31 in
``jitter_600``, against 174 and 165 on the RTL. The new cases in
``tests/tx_stress/credit_cases.txt`` set the delay to 100, with nominal clocks, with 100 ppm offsets
and with 0.3 ns of core jitter.

.. list-table::
   :header-rows: 1

   * - Credit cases at 16 entries
     - RTL
     - Mutant 11
   * - Worst fill at a slot decision
     - 5
     - 0
   * - Underflow slots a lane
     - 0
     - 1,512
   * - Symbols played of 3
     - 3
     - 2
   * - Result
     - 3 of 3 pass
     - 3 of 3 fail

Proofs
~~~~~~

Mutants 2, 16 and 109 are proved by the equivalence check. Synthesis writes the original module as the
reference and builds the mutated copy from the same file list, and the check compares the two from a
reset of two cycles, with registers free and any later reset allowed. For mutant 16 both clocks tick
independently and both sides start in reset. Mutant 109 changes the playout's transmit data only in
cycles that do not write it, and the FIFO takes the data only on a push. The check therefore compares
the playout through a wrapper that shows the data only while it is written
(``tests/mutants/playout_written.sv``).

The equivalence check found no relation between the registers of mutants 103 and 106, after 834 s at
its budget and after 966 s, so these two are proved by SymbiYosys miters with ``abc pdr``, as in 1.0,
and the miters are now kept in ``tests/mutants``. Both copies start from zeros, and every input is
free, the resets included. The playout miter compares
every output in every cycle. Its clock gate passes the plain clock, which is exact, because every
register behind the gate has a load enable of its own that is part of the gate's enable. A version
with the kit's latch model of the gate and the clock as a signal did not finish within 1,700 s (at
frame 125). The reorder miter leaves the macros empty, since their outputs only reach ``rd_data``,
and compares their pins as a macro uses them: the enable always, the write enable and address while
enabled, and the write data while writing.

Each proof has a near change that it must report, kept as a case of ``make mutant-proof-cases``:

.. list-table::
   :header-rows: 1

   * - Case
     - Change
     - Result
   * - x2
     - ``in_symbol`` stuck at 0 in ``take_entry``
     - difference found, 1 s
   * - x16
     - the source toggle also moves while the source link is down
     - difference found, 2 s
   * - x109
     - ``pair_valid[4]`` stuck at 0 as the load condition of ``sample``
     - difference found, 96 s
   * - x103
     - the reset of ``pair_valid`` never taken
     - miter fails at step 9, 7 s
   * - x106
     - macro 0's invalidate write takes ``write_data`` in place of the invalid tag
     - miter fails on the write data at step 274, 33 s

The proofs took 1 s (2), 0 s (16), 93 s (109), 132 s (103) and 12 s (106).

Mutant 19
~~~~~~~~~

The gate of entry 4 in transmit FIFO 2 is clocked by inverted core_clk. Its latch then follows the
enable while core_clk is high and closes at the falling edge, where the gated clock rises. The entry
therefore takes the same data, under the same enable, half a cycle before the rising edge that moves
the write pointer. The lane reads the entry only after the pointer has crossed, and the slot it
overwrites was popped at least one pointer crossing earlier. No port can tell the difference in a
simulation without delays. The cost is timing, since the paths from the playout's output registers
and from the write pointer to that entry get half a core period (0.47 ns). A probe bound into a
stress run of the copy, not kept, saw entry 4 change with the write clock low.

Not checked
~~~~~~~~~~~

- The changes are applied to the RTL as the check's lines describe them, not to its netlist. The
  copies of mutants 2, 16 and 19 change one instance, as the check does, while the proofs of 2 and 16
  cover the module and so every instance.
- The equivalence proofs start at a reset and the miters from zeros, so they say nothing about other
  power-up states before the first reset.
- That the FIFO takes data only on a push and the macro only on a write is read from the RTL and the
  macro model. It is not part of the proofs of 109 and 106.
- No timing run was made on mutant 19.
- The answers above were made for the draw of commit 4d51d68. The draw after commit 8e2f10d follows.

Draw after the packed storage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Commit 8e2f10d declares the FIFO storage as a packed array, so that the sign-off RTL check reads it as
flops (it had stopped on the memory). The check's prover then models the design again, and its draw
changed with the RTL. ``signoff run --only mutants`` at 8e2f10d (run mutants-02) caught 27 of 30
(90.0%, bar 85%) and 19 of 20 in control logic (95.0%, bar 70%). Mutants 106 and 109 of the new control
draw were set aside by the check's rule, without proof, and redrawn. The survivors are changes that the
table above already answers, and the first stage of a receive reset synchroniser, which 1.0 listed:

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Mutant
     - Change
     - Answer
   * - 12 (all)
     - bit 3 of ``in_flight + 6`` inverted in the credit compare of ``fhp_playout``, mutant 11 above
     - Killed by the credit cases of the transmit stress runs (``mutant-kill-11``).
   * - 16 (all)
     - the clear value of lane 2's underflow toggle, as above
     - Proved equal (``mutant-proofs``).
   * - 19 (all)
     - core_clk inverted at the gate of entry 4 in transmit FIFO 2, as above
     - Listed as timing only.
   * - 110 (control)
     - ``u_rx_reset_sync2.sync_meta`` never reset
     - Listed, as in 1.0: the first stage moves the release of the receive reset by one rx_fclk2 cycle,
       which the specification does not fix.


Draw of release 1.4
~~~~~~~~~~~~~~~~~~~

The mutants group of runs signoff-12 and signoff-13 (release 1.4) caught 27 of 30 (90.0%) and 19 of 20
in control logic (95.0%). The RTL changed, so the draw changed too. Its survivors are the changes of the
8e2f10d draw under new numbers:

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Mutant
     - Change
     - Answer
   * - 11 (all)
     - bit 3 of ``in_flight + 6`` inverted in the credit compare of ``fhp_playout``, as 12 above
     - The credit cases of the transmit stress runs, which killed it as 11 and 12 (``mutant-kill-11``).
       Not run again on release 1.4, in which ``fhp_playout`` has not changed since 8e2f10d.
   * - 17 (all)
     - the clear value of ``u_underflow_sync2.src_toggle``, as 16 above
     - Proved equal as 16 (``mutant-proofs``). Not run again on release 1.4, in which only a comment of
       ``fhp_pulse_sync`` has changed since 8e2f10d.
   * - 19 (all)
     - core_clk inverted at the gate of entry 4 in transmit FIFO 2
     - Listed as timing only.
   * - 110 (control)
     - ``u_rx_reset_sync2.sync_meta`` never reset
     - Listed, as in 1.0.
