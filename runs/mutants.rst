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
