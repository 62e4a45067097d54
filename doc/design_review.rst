Design review
=============

The plan was reviewed twice from the requirements and the plan alone, by working concrete cases
through it. Every finding below was fixed in the plan or the
specification before the RTL, and each has a test or a run that covers it. Runs named
``test=...`` are runs of the top-level testbench. A run that still fails stays in and is marked.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - An 8-byte section header shifted every uplink PRB by 2 bytes and made a standard 17-PRB downlink packet fail its size check.
     - high
     - 6-byte section header, 18 header bytes in all.
     - ``test=workload``, ``test=fullsize``, ``test=uplink`` and ``test=dl_format`` check every byte against the reference model, which builds packets from the O-RAN field layout.
   * - R2
     - Uplink packets had no source for frameId, subframeId, slotId and symbolId.
     - high
     - Each stream latches the playing symbol at its first element, less ``RX_LATENCY``.
     - ``test=workload`` (``RX_LATENCY`` 2, wrapping through frame 255) and ``test=uplink`` (``RX_LATENCY`` 15) check the time fields of every uplink packet.
   * - R3
     - Idle slots were compressed as 92 extra PRBs a symbol, and the transmit lanes counted 1,108 underflows a symbol.
     - high
     - Receive lanes keep only the data elements. Transmit lanes send idle between symbols and count underflow only inside one.
     - ``test=workload`` (idle gaps on every lane, PRB count, ``TX_UNDERFLOW`` stays 0), ``test=uplink`` (data past the symbol is dropped), ``test=tx_underflow`` (core_clk slowed in mid-symbol: zero pairs while a FIFO is empty, ``TX_UNDERFLOW`` equal to them on every lane, the next symbols whole).
   * - R4
     - A packet arriving between the end of symbol m-2's playout and its strobe was counted on time but refused, and symbol m played as zeros without a count.
     - high
     - One ownership lock per parity, set at the strobe and cleared after the last invalidate write. Classification and admission both use it.
     - Protocol models (``make model``), ``test=window`` (a sweep across the lead edge), ``test=lock`` (a packet paused across its own playout, and a strobe sweep).
   * - R5
     - A transmit FIFO entry of one element missed the 7-cycle playout latency for the second element of each pair.
     - high
     - 66-bit entries hold an element pair.
     - RTL assertion on the latency monitor, ``FIGURE playout_latency_cycles`` in ``test=workload``, which also checks that both latency registers read exactly 6.
   * - R6
     - An output mux selected by tx_clk made the clock data, so 10% OCV over the tree and stage (43 ps) exceeded the 40 ps left of the pin window.
     - high
     - XOR DDR output stage with a matched forwarded clock on a short tx_clk sub-tree, at most 300 ps with the stage.
     - Covered: the lane hand-off table on the parasitics of sign-off run signoff-02 at SS and FF (transmit pin skew per edge against 100 ps, ``runs/lane_table.rst``), and the port budgets of that run.
   * - R7
     - The plan allowed 5% static IR drop where the requirement is 3% a rail.
     - medium
     - 3% in the plan and the locked limits. M8 and M9 mesh.
     - Covered: the ir check of sign-off run signoff-02 (``runs/signoff-02.rst``).
   * - R8
     - Clock gates closed during reset kept gated flops from their synchronous reset, so ``dl_axis_tready`` and counters were unknown.
     - high
     - The domain reset is ORed into every clock-gate enable.
     - Four-state reset runs on RTL, synthesized and placed netlists (``make gls``), seen to fail with one gate's reset term removed.
   * - R9
     - Tags repeat every 2.56 s and are random after power-up, so stale or random PRBs played, with exponents up to 15.
     - high
     - Playout invalidates each tag after reading it, an initialisation pass invalidates all tags after reset, and an exponent above 7 plays as zeros.
     - ``test=dl_format`` (a missing PRB plays as zeros, exponent above 7), ``test=window`` (the same symbol time played twice), protocol models, gate-level runs from random starts in sign-off.
   * - R10
     - A MAC holding ``ul_axis_tready`` low for 10 us filled every slot, back-pressure reached the lanes, and the RB grid slipped for good.
     - high
     - The frame buffer is the only drop point. A packet without a free slot is dropped whole and counted, and SEQ_ID still advances. The compressor restarts at every first element.
     - ``test=ul_stall`` (drop count, SEQ_ID gap, the next symbol's packets).
   * - R11
     - A packet passing the on-time check just before its playout stalled ``dl_axis`` for about 26.7 us.
     - high
     - Every PRB write checks the lock and the symbol window. A refused PRB is dropped without a stall and the packet counts late.
     - ``test=lock`` (a packet that straddles its playout start, ``dl_axis_tready`` and the late count).
   * - R12
     - A clock starting after its reset, or one domain reset alone, left random FIFO pointers and strobe toggles that the other side read as data.
     - high
     - Each crossing carries each side's reset state to the other, and a crossing FIFO clears both sides and completes a handshake before data flows.
     - ``test=reset_core``, ``test=reset_tx``, ``test=reset_rx`` (mid-traffic, late clocks, an access in the first cycle after each reset), late-clock gate-level runs (``make gls``), crossing handshake model from every start state (``make model-handshake``, ``runs/handshake_model.rst``).

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Case
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 1
     - With N playing, a packet for N+3 found its parity unlocked and more than the lead away, so it was taken on time and overwrote N+1's data.
     - high
     - On time only for d = 1 or 2 ahead of the playing symbol, with the lock rules of the interface specification. The same window is checked again at each PRB.
     - ``test=window`` (N+3 counted early, N+1 plays intact), message-level protocol model.
   * - 2
     - A PRB write in progress at the strobe met the playout on the single-port macro, and the lock cleared before the last invalidate write.
     - high
     - Playout starts only after the admitted PRB write ends (at most 7 cycles). The lock clears after the last invalidate write.
     - ``test=lock`` (a sweep of 45 offsets around the lock release and 17 packets straddling the strobe), cycle-level protocol model.
   * - 3
     - The plan had no symbol length, and symbol 0 of each slot is 553 core cycles longer than the others, so a single length misjudged packets in every slot.
     - medium
     - ``SYMBOL_LEN0`` and ``SYMBOL_LEN`` registers (38,460 and 37,907 core cycles).
     - ``test=fullsize`` (at full lengths, a packet 2,160 cycles before its playout is on time and one 1,860 cycles before is late), ``test=window``.
   * - 4
     - A one-sided reset of a crossing FIFO left the two pointers different, so stale entries were read as new, and lost credits stalled playout with its parity locked.
     - high
     - A reset of either side clears both sides, with a handshake before data flows. Playout runs on without credit while the transmit side is down.
     - ``test=reset_rx``, ``test=reset_tx``, late-clock gate-level runs, crossing handshake model from every start state (``make model-handshake``, ``runs/handshake_model.rst``).
   * - 5
     - During a tx reset, or after a core reset, uplink packets carried a stale or missing symbol time, and a lane resuming mid-symbol could be sent as PRB 0.
     - high
     - A time-valid flag, cleared by either reset and set by the next strobe. A stream waits for a first element with valid time.
     - ``test=reset_tx``, ``test=reset_core``.
   * - 6
     - A packet with early tlast cannot be dropped, because its first PRBs are already committed.
     - medium
     - Whole PRBs before the early tlast stay written and play, the partial PRB is discarded, and the packet counts ``DL_MALFORMED``.
     - ``test=dl_format``.

Findings after the review
-------------------------

Work after the RTL freeze found these. Each has a fix or a written reason, and a test or a run.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - F1
     - A ``ul_axis_tready`` stall of 2.492 us filled the slots of both frame-buffer macros, and the packets then read back to back across both macros chained the packetizer's stalls until receive FIFO 2 overran and lost an element.
     - high
     - A stream with a full write FIFO takes its macro from the reader for a cycle (commit c6e387f). The plan derives 12 receive FIFO entries under this rule.
     - ``make stress`` (17 cases, the failing one among them, at most 12 entries), which fails on the frame buffer before the fix.
   * - F2
     - In scan shift the tester may move ``rx_d`` at the clock edge, and the receive capture flops had 2.4 ps of hold at TT. The scan input ports and the SRAM inputs had under 5 ps at FF.
     - medium
     - A hold round on the extracted wires of the routed layout, under both the functional and the shift constraints, to 10 ps.
     - Sign-off run signoff-02 and the hold table by path class (``runs/route_hold_margin.rst``).
   * - F3
     - A mutant of the playout's tag-valid reset survived.
     - low
     - None needed: a proof of the playout against the mutated copy shows that no output changes.
     - ``runs/mutants.rst``.
   * - F4
     - Two mutants survive: the clear value of lane 2's underflow toggle, which acts only while the destination link is down, and the first stage of receive lane 2's reset synchroniser, which moves the release by one rx_fclk2 cycle that the specification does not fix.
     - low
     - None: no port can show either. Listed with their reasons.
     - ``runs/mutants.rst``.
   * - F5
     - ``TX_UNDERFLOW`` loses counts while core_clk is stopped or runs slower than one lane slot (16.28 ns), because the underflow pulses cross to core_clk as a toggle and two toggles between samples cancel.
     - low
     - Open: the interface specification does not say what the counter does with core_clk stopped.
     - ``test=tx_underflow`` covers a core_clk slowed to 15 ns, where the count is exact (``runs/mutants.rst``).
   * - F6
     - The sign-off RTL check read the FIFO storage of 1.1, written through a clock gate an entry, as a memory with a write port on each gated clock, and stopped (run signoff-04).
     - medium
     - The storage is declared as a packed array, plain flops to every reader (commit 8e2f10d).
     - Runs signoff-05 and mutants-02 (``runs/signoff-05.rst``, ``runs/mutants.rst``).
   * - F7
     - The straddle sweep of ``test=lock`` never puts the lock before PRB 0 or 1, so its first-PRB check cannot fail, and its packet "N+2 for playout" is only 3 core cycles clear of the lock at 16 transmit entries.
     - low
     - Open: the testbench is locked.
     - ``make window-sweeps`` (``runs/window_sweeps.rst``).
   * - F8
     - The Liberty views of 1.1 read the setup and hold of ``dl_axis_tdata[0]`` up to 2.49 ps off the block's own timing. Timed as a chip times them, with sign-off's driver on the pin's lumped capacitance, against the block timed as sign-off times it, the writer's views were off by up to 13.25 ps at SS (``dl_axis_tdata[41]``), 354 arcs over 1 ps.
     - medium
     - Release 1.1.1 writes every data pin's tables from the block's own timing with that driver, indexed by the slew that the chip computes at the pin (commit 6c6ae1e), in the router's timer with joint inputs off as in sign-off (commit 2be670e). Worst arc 0.69 ps, and the block's arcs within 0.23 ps of sign-off's timer.
     - ``make handoff-check`` on every timed pin, and the damaged views of ``make handoff-check-cases`` (``runs/handoff_views.rst``).
   * - F9
     - The hand-off extraction gave the via layers no resistance, so its SPEF held half of sign-off's net resistance, and the chip read receive hold up to 6.7 ps better than the block's table.
     - medium
     - The extraction gives each cut layer the platform's per-via resistance (commit 6c6ae1e); both SPEF files now total 22.1 Mohm.
     - ``make chip-lane-check``, receive columns within 1 ps (``runs/chip_lane_check.rst``).
   * - F10
     - Through the views the chip reads transmit pin skew 8.0 to 14.4 ps above the block's table, because a view has no common clock path on which to take the derates off.
     - low
     - Open, listed in the README: the chip's figure stays within the 100 ps budget (at most 42.8 ps).
     - ``make chip-lane-check`` (``runs/chip_lane_check.rst``).

Release 1.1
-----------

The change plan of release 1.1 (crossing FIFO depths, gated storage, inverters behind flops and the
derived outline) was reviewed once from the requirements, the 1.0 plan and interface specification
and the change plan, by working cases through it. One serious and four minor findings were fixed in
the plan before the RTL changed.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R13
     - A pass releases its lock when playout writes back the last invalid tag, and playout runs ahead of the lanes by the transmit depth. At 8 entries a full pass ends about 138 core cycles later than at 16, and a packet for N+2 in that interval turns from on time to early. The locked testbench's sweeps were written at 16 entries.
     - serious
     - The interface specification gives the pass end against the lane's last pair, with the depth (section Reorder buffer and playout). The transmit depth is cut only if the twelve locked runs pass at 8. ``test=tx_underflow`` fails at 8, so the transmit FIFOs stay at 16.
     - Transmit depth trial (``make tx-depth-trial``, ``runs/tx_depth_trial.rst``: pass end at 16 and 8 for passes of 2 to 273 PRBs, the failing run and its cause). Window sweeps at 16 and 8 (``make window-sweeps``, ``runs/window_sweeps.rst``: each sweep reaches both sides of its boundary at both depths).
   * - R14
     - core_clk insertion was 325.8 ps at SS against 350 ps, with the transmit FIFOs on the longest branch, and a gate stage of about 27 ps would take that branch over the limit.
     - minor
     - The transmit storage gating was decided from a trial clock tree before the RTL was frozen, with hold multiplexers in the transmit FIFOs as the fallback.
     - Gating trial (``runs/clock_gating_trial.rst``: gated 321.2 ps, ungated 336.7 ps at SS on the routed layouts). Clock check of the signed-off layout (``make clock-check`` in ``make signoff``, ``runs/signoff-05.rst``).
   * - R15
     - Free register polarity could store the forwarded clock's falling flop inverted, so that the clock pin gets an XNOR and its data pins an XOR, or put an inverter between a receive pin and its capture flop.
     - minor
     - The receive capture flops and the transmit output stage keep their 1.0 cells.
     - Lane cell check (``make lane-cells-check`` in ``make signoff``, seen failing on four damaged layouts, ``runs/lane_cells.rst``). Lane table at SS and FF from the sign-off parasitics.
   * - R16
     - The outline shrinks, so the east and north pins, the abstract and the reserved-track area move, while the change plan claimed the same hand-off.
     - minor
     - The outline and pin coordinates are a hand-off change, stated in the integration notes and the README.
     - Floorplan check of the derived outline (``make pnr-check``). ``make handoff`` and ``make handoff-check`` on the 1.1 layout.
   * - R17
     - SLVT is a share, and the count it is divided by falls by a quarter.
     - minor
     - None needed at 3.7% in 1.0.
     - SLVT share on the 1.1 layout (``make slvt-check`` in ``make signoff``).

Release 1.2
-----------

The change plan of release 1.2 (core_clk at 1.25 GHz, 800.0 ps, with the same function, outline and pins)
was reviewed once by reading, against the requirements, the earlier plans, the interface specification,
the constraints, the RTL of the stream ports, the testbench and the sign-off command's help. Five serious
and five minor findings were fixed in the plan. The review had no path report of the SRAM read cycle or
of the crossing data paths, so the speed survey supplies them. Each row names the run or test of release 1.2
that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R18
     - ``ul_axis_tready`` is the load enable of the stream output register and of the output FIFO's pop, and ASAP7 flops have no enable, so the pin drives a hold multiplexer on every bit. A registered-ready stage alone still loads the port register on ``tready``. ``dl_axis_tvalid`` enables 73 bits of the parser's beat register in the same way.
     - serious
     - The pin drives only the output register's load, through a buffer tree at the pins or a clock gate timed against its own clock, and the pop's bookkeeping takes a registered copy with one skid entry. The same for ``dl_axis_tvalid``.
     - Covered. ``ul_axis_tready`` reaches a clock gate on the port register, ``ul_axis_tvalid``, the registered pop and the packet pulses, and ``dl_axis_tvalid`` reaches ``beat_valid`` and the ready select. ``make ul-stream-check`` and ``make dl-stream-check`` drive each stream with ready or valid high, toggling every cycle, random and in long stalls, check every beat once and in order, and hold the port traces equal to the 1.1.1 RTL (runs ul-stream-02, dl-stream-01). MAC port slacks at sign-off: ``ul_axis_tready`` +28.8 ps and ``dl_axis_tvalid`` +103.5 ps at SS, against +20.6 and +28.3 on the 1.1.1 RTL at 800 ps (runs signoff-part-04 and signoff-base800, ``runs/release_1_2.rst``). ``ul_axis_tready`` keeps +19.3 ps at global route, under the +40 ps aimed at there, because the gate's clock arrives about 110 ps early, the gate asks 66 to 73 ps of setup, and hold repair pads the pin ahead of all its loads. A hold multiplexer version (route-800-04b) and a split input buffer (trial-ready-split) did not raise the worst of the pin's families, so the miss is listed.
   * - R19
     - Sign-off runs the power workload at the constraints' period and every run at the design file's period, while the testbench fixed core_clk at 941.2 ps and ignored ``+period_ns``.
     - serious
     - The testbench takes core_clk's period from ``+period_ns`` and is shown at both periods before the grade work. The design file then carries 800 ps.
     - Covered. The twelve runs pass at 941.2, 870 and 800 ps (``make sim-periods``), and with the design file at 0.8 ns sign-off runs the bench, the power workload and IR at 800 ps (run signoff-09, ``runs/release_1_2.rst``).
   * - R20
     - A copy of the testbench with the core period and three register values changed fails by construction: the reset-value checks see the unchanged RTL, the full-size lead case is modelled late, and the workload's 2,836-cycle symbols last 2,269 ns at 800 ps against 2,344 ns of playout.
     - serious
     - No copy. The testbench derives LEAD and the symbol lengths from time at the run's period and keeps the checks fixed in cycles literal (reset values, playout latency, initialisation pass).
     - Covered on the 1.1.1 RTL: every run passes at 941.2, 870 and 800 ps with none excused, no check removed or loosened, the 941.2 ps logs equal those of the 1.1.1 testbench (``runs/testbench_period.rst``). On the 1.2 RTL the twelve pass at 800 ps in sign-off's bench and at 941.2 and 870 ps in ``make signoff`` (run signoff-09).
   * - R21
     - The floorplan derives the core from the netlist at 52%. About 440 um2 of cell growth moves the core to 272.16 um and every pin.
     - serious
     - A synthesized cell-area ceiling, checked at the first 800 ps synthesis. Above it the outline is derived again, the pins keep their order, and the hand-off states the change.
     - Covered. The 1.2 netlist has 8,697.7 um2 of cells against the ceiling of 9,028.6 um2, so the floorplan derives the 270.0 um core of 1.1.1 (run route-800-04). Every signal pin takes its 1.1.1 place (``flow/pin_places.tcl``), and ``make lef-compare`` finds the outline and every pin shape of the built abstract equal to 1.1.1's, and fails on a copy with one pin moved.
   * - R22
     - The functional constraints set the scan port delay to 0.3 of the core period, 240 ps at 800 ps, while the sign-off configuration holds the scan ports to 280 ps. The chip lane check and the view constraints carry their own 941.2 ps.
     - serious
     - Scan port delay a fixed 280 ps, and every place that sets the core period listed and set from one figure.
     - Covered. Scan ports a fixed 280 ps; the design file and the functional constraints carry the period, every other place reads it from them, and ``make period-check`` fails on constraints at 941.2 ps. Sign-off's sdc group passes (run signoff-09); ``make handoff-check`` and ``make chip-lane-check`` run at 800 ps (``runs/release_1_2.rst``).
   * - R23
     - Values that depend on the playing symbol N, if registered after N changes, lag it by a cycle, so a packet classified in the strobe cycle would see the new lock with the old N.
     - minor
     - The precomputed values switch in the same cycle as N and the lock.
     - Covered: the indices of N, the wrapped ones included, are formed from one sample with the lock and switch with it. ``make classify-check`` decides 105 packets in strobe cycles and 210 in the cycles either side against the reference model at 800 and 941.2 ps, and ``make classify-check-cases`` fails two copies whose indices of N arrive a cycle late (run dl-classify-01, record "Downlink MAC port, size check and classifier at core_clk 800 ps").
   * - R24
     - The interface specification's pass end (about 11 ns before the last pair) is about 12.5 core cycles at 941.2 ps and about 10 ns at 800 ps.
     - minor
     - The pass end is restated in core cycles.
     - Covered. Window sweeps at 941.2, 870 and 800 ps, each reaching both sides of its boundary (``make window-sweeps-periods``). Pass end measured at both periods, 11 to 12 core cycles short of D slots (``runs/stress_800.rst``), as the interface specification now states it (section Reorder buffer and playout).
   * - R25
     - The uplink is bound by the four lanes (491.5 M elements/s at most), not by the core clock.
     - minor
     - The uplink stays at about 469 M elements/s, and only the downlink burst scales.
     - Covered. ``FIGURE ul_msps`` 469.6 and ``dl_msps`` 2,195.1 at 800 ps in sign-off's bench (run signoff-09), against 469.4 and 1,866.2 at 941.2 ps (``make sim-periods``).
   * - R26
     - ``SYMBOL_LEN`` at 1.25 GHz is 17,536 tx_clk cycles times 1250/491.52, 44,596.
     - minor
     - 2248, 45247 and 44596.
     - Covered. ``test=fullsize`` at 800 ps writes LEAD 2248, ``SYMBOL_LEN0`` 45247 and ``SYMBOL_LEN`` 44596 and passes in sign-off's bench (run signoff-09). The interface specification (section Registers) and the integration notes give the values.
   * - R27
     - The integration notes give the chip +11.0 ps of hold in every class, and a floor of +5 ps would halve it unannounced.
     - minor
     - The notes give the new margin of each class.
     - Covered. The integration notes give the hold margin of each class from run signoff-09 (section Hold margin for flat timing).

Release 1.3
-----------

The change plan of release 1.3 (clearing ``DL_ENABLE`` forgets every stream's sequence expectation, made as a
metal-only ECO of release 1.2) was reviewed once by reading, against the requirements, the plan, the parser
and register RTL, the interface specification, the integration notes on spare cells, the spare and ECO
scripts, the testbench's sequence model and its ``DL_ENABLE`` case, the sign-off configuration and the
sign-off command's help on frozen tables, records, faults and rebuilt views. Three serious and two minor
faults were fixed in the plan. The premise of opening the parser's gate was checked against every register on
``parse_clk``. Spare places, the slack of the new paths and whether the upper layers could be held were left
to the layout, since none had been built.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R28
     - A clear remembered until the parser's next beat is used up by a packet already in flight: its first beat was taken with ``DL_ENABLE`` set, the clear lands before beat 1, beat 1 applies it, and at beat 2 the header check sets ``seq_seen`` and ``seq_expect`` again, so the distributed unit's fresh SEQ_ID counts ``DL_SEQERR`` after the restart.
     - serious
     - The clear is a level: every expectation is forgotten on each ``parse_clk`` edge while ``DL_ENABLE`` is clear, ahead of the header check's update.
     - Covered. ``make eco-directed`` case ``clear_in_packet`` lands the clear at four points between beat 0 and the header check, then restarts at a fresh SEQ_ID; it passes on the patched RTL and fails on the 1.2 RTL (``make eco-directed-cases``). The outcome is stated in the interface specification (section Requests that meet).
   * - R29
     - Each abstract and constraint copy begins with the sha256 of the final DEF, and sign-off compares views word for word, so one ``views/`` folder cannot pass both the 1.2 and the ECO configuration.
     - serious
     - The ECO's views are built in ``build/handoff_eco`` and committed in ``views_eco/``, which the ECO configuration compares; ``views/`` stays 1.2's. The abstract is held to 1.2's outline and pins by ``make lef-compare``.
     - Covered. The rebuilt groups of both configurations pass in run signoff-10, and ``make eco-lef-compare`` finds the ECO abstract's outline and every pin shape equal to release 1.2's and fails on a copy with one pin moved.
   * - R30
     - The bench allows twelve runs and has twelve, and its only clear with traffic rewinds SEQ_ID, so 1.2 and 1.3 count the same and no sign-off run, gate-level run or mutant reaches the new clear.
     - serious
     - The patched ``DL_ENABLE`` case of ``test=dl_format`` restarts each stream at a fresh SEQ_ID with the scoreboard forgetting at the clear, and a new case clears and sets ``DL_ENABLE`` with no beat between. A fault that drops the RTL half of the patch must fail the bench.
     - Covered. The twelve runs pass on the patched RTL and on the ECO netlist (bench and gatesim groups of run signoff-10); fault ``eco_rtl_dropped`` fails the bench (runs signoff-10 and release-06). Mutants 27 of 30 and 19 of 20, lines 99.8% and branches 99.069% on the patched RTL, the same survivors as release 1.2 (run signoff-10).
   * - R31
     - Opening the parser's gate whenever ``DL_ENABLE`` is clear clocks about 1,470 flops in every cycle of uplink-only operation and from reset until software enables the downlink.
     - minor
     - Gate term ``~DL_ENABLE & |seq_seen``, which closes after the first clearing edge.
     - Covered. ``make eco-power`` (run eco-power-01): the gate's branch holds 1,466 registers, opens once after the clear in an uplink-only run, and the ECO adds under 1 uW to 77.2 mW on the workload and on the uplink-only run.
   * - R32
     - Clock nets are routed on M4 to M7, so a spare flop on core_clk changes at least M4 and a clock net, where a gate-only change may stay lower; the plan both dropped ``clock_tree`` from the frozen table and spoke of an exception.
     - minor
     - The two choices are compared by the masks they change, and ``clock_tree`` stays in the frozen table.
     - Covered. The gate term was chosen (``runs/eco_1_3.rst``): it changes M1 to M4 and the cuts V1 to V3, and the frozen group of run signoff-10 finds the clock tree and every layer from V4 up unchanged, with no exception.

Release 1.4
-----------

Release 1.4 mends defects of release 1.3 that were each shown in the simulator with legal input, and three
places where the flow or its checks did not hold to the requirements. Each has a directed run or an own
check that fails without the fix.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R33
     - ``ul_axis_tvalid``, ``dl_axis_tready`` and ``reg_ack`` clear only at a core_clk edge, so a MAC can transfer a beat after ``core_rst_n`` falls, at the first edge of a clock started after the release, and from the flops' power-up state.
     - serious
     - The three ports are ANDed with the core reset synchroniser's output.
     - Covered. ``make directed`` runs ``reset_ports_core_running``, ``reset_ports_clock_stopped`` and ``reset_ports_power_up``, which fail with the gates taken out (``make directed-cases``).
   * - R34
     - After ``tx_rst_n`` falls, the falling-edge output flops show their old state for half a period, so the lanes send non-zero nibbles and ``tx_fclk<i>`` a last high phase in reset.
     - serious
     - Every transmit data, frame and ``tx_fclk`` pin is ANDed with the transmit reset synchroniser's output, and the gate is matched in every lane's output stage. Its reset path is a false path, held by an assertion.
     - Covered. Directed runs ``tx_reset_idle`` and ``tx_reset_playing`` fail with the gate out, and ``tx_reset_release`` fails with a fault on the gate's release; ``make lane-cells-check`` holds the matched cells.
   * - R35
     - The elapsed count saturates at 65,535, so a packet for N+2 after its deadline counts on time when no strobe has come for that long.
     - serious
     - The count is 17 bits and saturates at 131,071.
     - Covered. Directed runs ``elapsed_reset_values`` and ``elapsed_long_symbols`` fail with the 16-bit count.
   * - R36
     - The downlink class is sampled at the header's second beat, so a pause before the third beat moves a packet across the late boundary or past the end of a pass.
     - serious
     - The classifier starts at the header's last beat, and its class is ready when the first PRB completes.
     - Covered. Directed runs ``class_pause_late``, ``class_pause_lock``, ``class_lead_edge`` and ``class_back_to_back`` fail with the old sample point.
   * - R37
     - The reorder SRAM clock branch was placed at typed coordinates, and the clock figures left the SRAM clock pins, falling-edge registers and lane pin flops out.
     - minor
     - The branch is placed by query of the root, rows, channels and macro pins and refuses a place off the rows or in a hard blockage. ``make clock-check`` takes every sink of both clocks on the sign-off parasitics.
     - Covered. ``make clock-check`` in ``make signoff``; ``make route-check-cases`` sees it fail on the placed design and at a 1 ps skew limit.
   * - R38
     - The gated ports gained combinational arcs from ``core_rst_n`` and ``tx_rst_n``. The view writer's arcs were up to 11 ps off the layout, and the port sweep counted the reset path as a clock-to-output arc.
     - serious
     - Clock-to-output arcs count only paths from a register, and each combinational arc is written and checked from the block's own timing.
     - Covered. ``make handoff-check`` compares every combinational arc, and the damaged view ``through_raised`` fails it (``make handoff-check-cases``, and a release fault).
   * - R39
     - The views' late rising arcs of every transmit pin held the path from the transmit reset synchroniser through the pin gate, 528 ps at SS, which the block's constraints make false. A chip timing the lanes through the views would read the transmit skew 350 ps above the block.
     - serious
     - The sweep constraints that write the views carry the block's false path, so the arcs come from the output flops alone.
     - Covered. ``make chip-lane-check`` found it (run chip-lane-05) and reads 9.9 to 17.4 ps above the block after the fix (chip-lane-06), which stays listed as the known lack of common-path credit in a view.
