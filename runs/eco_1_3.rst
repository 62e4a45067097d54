Release 1.3: metal-only ECO of the sequence clear
=================================================

Release 1.3 makes clearing ``DL_ENABLE`` forget every downlink stream's sequence expectation. The change is
drawn on the routed release 1.2 database with spare gates and new wiring only. This record gives the gate
patch, the choice between the two ways of clocking the clear, the three ways of drawing it that were tried,
and the sign-off of the result.

The change
----------

The RTL patch (``eco/rtl.patch``) clears ``seq_seen`` on every ``parse_clk`` edge while ``DL_ENABLE`` is
clear, ahead of the header check's update, and opens the parser's clock gate while ``~DL_ENABLE &
|seq_seen``. Every other register on ``parse_clk`` is written only under a ``beat_valid`` term, so the extra
edges leave it unchanged. ``seq_expect`` needs no clear, since it is read only where ``seq_seen`` is set.

No tool computes a gate patch from RTL, so it was written by hand against the release 1.2 netlist and
proved by sign-off's equivalence check against the synthesized patched RTL. In the netlist the four
``seq_seen`` flops load ``D & DL_ENABLE`` in place of ``D``, and the gate's enable, an OR of ``beat_valid``
and the reset, takes ``beat_valid | forget`` on its ``beat_valid`` input, with ``forget = ~DL_ENABLE &
(seen[0] | seen[1] | seen[2] | seen[3])``. That OR's output also fed three other cells, so they move to a
copy of the old enable built from a spare NAND2. The patch is ``eco/patch.tcl``:

.. list-table::
   :header-rows: 1

   * - New net
     - Spare gate
     - Function
   * - ``eco_dl_enable_n``
     - ``spare_g11_inv1``
     - ``~DL_ENABLE``
   * - ``eco_seen_d0_n``, ``eco_seen_d0``
     - ``spare_g11_nand2``, ``spare_g11_inv0``
     - next ``seq_seen[0]`` and ``DL_ENABLE``
   * - ``eco_seen_q1``, ``eco_seen_d1``
     - ``spare_g8_inv1``, ``spare_g35_nor2``
     - next ``seq_seen[1]`` and ``DL_ENABLE``
   * - ``eco_seen_q2``, ``eco_seen_d2``
     - ``spare_g8_inv0``, ``spare_g8_nor2``
     - next ``seq_seen[2]`` and ``DL_ENABLE``
   * - ``eco_seen_d3``
     - ``spare_g11_nor2``
     - next ``seq_seen[3]`` and ``DL_ENABLE``, from the inverted next state that release 1.2 already forms
   * - ``eco_seen_low``, ``eco_seen_high``, ``eco_seen_none``
     - ``spare_g8_nand2``, ``spare_g35_nand2``, ``spare_g22_nor2``
     - no stream holds an expectation, from the flops' QN
   * - ``eco_forget``, ``eco_forget_n``
     - ``spare_g23_nor2``, ``spare_g23_inv0``
     - ``~DL_ENABLE & |seq_seen``
   * - ``eco_enable_beat``
     - ``spare_g23_nand2``
     - ``beat_valid | forget``, to the gate enable's OR
   * - ``eco_old_enable``
     - ``spare_g22_nand2``
     - ``beat_valid | ~rst_n`` for the OR's three other readers

Gate term or spare flop
-----------------------

The plan left two ways of clocking the clear (findings R31 and R32). We chose the gate term by the masks
that each changes:

- The gate term needs only gates. Drawn as below, it changes M1 to M4 and the cuts V1 to V3, and keeps
  every clock net and the clock tree exactly.
- A spare flop on core_clk holding a pending clear needs the same gates on the ``seq_seen`` inputs, and
  more for its own next state, and its clock pin must join a core_clk leaf net. The nearest one to a free
  spare flop near the parser (``spare_g23_flop``) is ``clknet_leaf_40_core_clock_downlink``, whose wires
  there are an M5 trunk and an M4 spur 1.3 um away, routed under the clock's non-default rule. The flop
  therefore changes a clock net's wiring on top of the gate term's masks, adds a sink to the tree (an
  exception in the frozen table, and skew and insertion measured again), and releases its clear only at
  the next beat, which is the weak point of finding R28.

The gate term's power cost, which R31 raised, is one clock edge of the parser's branch after a clear. ``make
eco-power`` (run eco-power-01) times the release 1.2 and ECO netlists on the workload and on an uplink-only
run that clears ``DL_ENABLE`` after the downlink has run, each with its layout stage's own extraction, not
sign-off's:

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Total (mW)
     - Clock (mW)
     - Gate branch, 1,466 registers (uW)
     - Gated edges
   * - workload
     - 1.2
     - 77.148
     - 5.986
     - 304.97
     - 3,299
   * - workload
     - 1.3
     - 77.149
     - 5.986
     - 305.00
     - 3,299
   * - uplink only
     - 1.2
     - 77.199
     - 6.156
     - 3.64
     - 0
   * - uplink only
     - 1.3
     - 77.199
     - 6.156
     - 3.74
     - 1

A gate that stayed open whenever ``DL_ENABLE`` is clear would cost about 2.5 pJ an edge on that branch,
about 3.2 mW at 1.25 GHz, by arithmetic from these figures and not by a run.

Drawing the change
------------------

The ECO stage (``make eco-layout``) starts from the routed release 1.2 database and refuses a base whose
final DEF is not release 1.2's (sha256 cfd1c890f7c2). It finds the pins that leave their nets in the base,
cuts their wiring from the base DEF (``eco/prune_wires.py``: the via onto the pin, then every wire and via
that only led there, never a shape on V4 or above), puts the moved pins on their new nets, and joins the
spare gates in the router with the new nets and those that gain a pin held to M2 to M4. It then fails if
any wire or via from V4 up differs from release 1.2 (``eco/masks.py``), and checks DRC and antennas and
extracts. Three ways were tried in scratch sessions before this one:

- First, in the routed database, the router joined the spares with its full layer range. It left every
  other net alone, but routed the new nets on M2 to M7 and took up the dead branches of the cut nets, the
  clock gate's old enable wire on M5 and M6 among them.
- With the layer range cut to M2 to M4 in a session read from DEF, the router took every wire above M4 as
  out of range and routed the whole block again (311,149 violations at the first pass, 65,445 left).
- With the full range kept and the change's nets held to M2 to M4 by the router's own per-net command, the
  new wiring stayed low, but moving the gate's enable pin and the reset pins of the ``seq_seen`` logic
  still cut branches that reach M5 and M6. Putting those dead ends back held the masks, but left metal that
  reaches no pin: extraction refused it (three faults, two of them a short on M4 against a new wire).

So the patch was redrawn to cut only branches that stay below V4: the ``seq_seen`` flops' D nets, which are
short two-pin nets, instead of the reset nets, and the OR's ``beat_valid`` input and its three other readers
instead of the gate's enable pin. The gate's enable net then keeps its wiring on M5 and M6 to the gate.
With that patch the stage reroutes 34 nets and changes these masks, with V4 and above held:

.. list-table::
   :header-rows: 1

   * - Mask
     - Nets with a changed shape
   * - M1 (via pads only)
     - 34
   * - V1, M2
     - 34
   * - V2, M3
     - 27
   * - V3, M4
     - 21
   * - V4 to V8, M5 to M9
     - none

The stage gave no DRC or antenna fault, setup +11.3 ps and hold +12.1 ps by its own extraction, and the same
final DEF (sha256 f8ecf174bc18) at 6 and 8 threads and on repeated runs.

Sign-off
--------

Run eco-part-01 ran every layout, logic and timing group of the ECO configuration on that layout first;
only the goals group failed, for the bench figures that the run left out. Its reference registers name the
constraint copies of the ECO views, and the own checks then ran on its parasitics (run eco-checks-01): the
four-state reset and scan flush runs first failed to compile on the filler cells of the netlist read from
the routed DEF, and passed once that netlist left them out.

Run signoff-10 is ``make signoff ECO_SIGNOFF_FLAGS=--record`` in a clean checkout of commit 3cebd73, which
took 79 minutes. It
rebuilt release 1.2 (final.def sha256 cfd1c890f7c2, which the ECO stage requires), drew the change, built
both sets of views and ran both configurations side by side, then the own checks on the ECO layout. Both
passed, and the run wrote the ECO's rows of ``runs/signoff.csv``::

    release 1.2: SIGNOFF PASS sennar_fhp: 30 passed; not applicable: frozen, antenna, levels, faults
    PASS  record       19 of 19 items passed, 0 s
    ECO:         SIGNOFF PASS sennar_fhp-eco: 31 passed; not applicable: antenna, levels, record
    PASS  frozen       16 of 16 items passed, 374 s
            pass base_layers: 0 changes
            pass clock_tree: 0 changes
            pass layer/V4: 0 changes ... pass layer/M9: 0 changes
    PASS  goals        10 of 10 items passed
            pass cells_added: 0 (at most 0) ... pass nets_rerouted: 34 (at most 40)
    PASS  faults       1 of 1 items passed, 224 s
            pass eco_rtl_dropped: caught by bench:run/test=dl_format: register 0x10c (DL_SEQERR[0]):
            read 0x00000002, expected 0x00000000
    PASS  equiv        6 of 6 items passed, 278 s
    PASS  rtl          6 of 6 items passed, 1036 s
    PASS  mutants      2 of 2 items passed: 27 of 30, and 19 of 20 in control
    PASS  coverage     3 of 3 items passed: lines 99.828 %, branches 99.069 %

Before and after, both from run signoff-10:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Placed cells, cell area
     - 67,701, 11,412.5 um2
     - the same; 15 spare gates connected
   * - Synthesized cells (equivalence reference)
     - 52,882
     - 52,892, from the patched RTL
   * - Wire length
     - 486,703 um
     - 487,575 um: M2 +86, M3 +458, M4 +328, M5 to M7 equal
   * - Vias
     - 682,485
     - 682,782
   * - Setup, hold (all modes and corners)
     - +11.5 ps, +11.9 ps
     - +11.5 ps, +11.9 ps
   * - Hold by class at FF
     - at least +11.9 ps
     - at least +11.9 ps (``make eco-hold-classes``)
   * - Power on the workload, clock share
     - 77.0929 mW, 5.9249 mW
     - 77.0938 mW, 5.9252 mW
   * - Static IR drop
     - 1.67% VSS
     - 1.67% VSS
   * - core_clk skew, sign-off's figure
     - 40.5 ps
     - 40.4 ps
   * - Lane table, clock trees (own checks on the run's parasitics)
     - ``runs/lane_table.rst``; core_clk skew 40.4 ps at SS
     - every figure of the lane table equal; core_clk skew 40.3 ps, every other tree figure equal
   * - Mutants, coverage
     - 27 of 30, 19 of 20; 99.828%, 99.069%
     - the same draw, the same survivors (12, 16, 19, 110), the same uncovered lines and branches

The new path with the least slack is the clock gate's enable: from a ``seq_seen`` flop on the gated branch
(clocked 246 ps after the root) through the five spare gates and the OR to the gate, which is clocked at
the root of the downlink tree and asks 71 ps of setup. It keeps +33.4 ps at SS by the stage's extraction.
Its longest wire is the 86 um from group 8 to group 22, where the nearest free NOR2 was.

The own checks of signoff-10 passed on the ECO layout: the base check and its bad case, the directed runs
and their failure on the 1.2 RTL, reserved M7 tracks, SLVT 6.7%, clock trees, lane table, lane cells, the
four-state reset runs and scan flush on the ECO netlist, hold classes, the hand-off checks with nine
damaged views, the abstract against release 1.2's (outline and 346 pins equal), the reference registers,
the constraint copies against the run's port slacks, and the twelve runs at 941.2 and 870 ps on the
patched copy. ``make eco-chip-lane-check`` on the ECO views gives every figure of release 1.2's run
chip-lane-03, so its misses are carried (run chip-lane-04).

Run release-06 is ``make eco-release`` in a clean checkout of eec32b0, which adds the ECO's record rows. It
rebuilt release 1.2 and the ECO layout and views, ran the hand-off check, and then the release run of the
ECO configuration, in 41 minutes::

    PASS  rebuilt      12 of 12 items passed
    PASS  faults       10 of 10 items passed, 215 s
            view_pin_moved: the command exited with 2 and printed 'FAIL pins' (and eight more views)
            eco_rtl_dropped: caught by bench:run/test=dl_format: register 0x10c (DL_SEQERR[0]):
            read 0x00000002, expected 0x00000000
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS sennar_fhp-eco: 32 passed; not applicable: antenna, levels

Release 1.3 is commit eec32b0.

.. image:: eco_layout.png
   :alt: The ECO layout: the 34 rerouted nets in red, the spare groups used outlined

.. image:: eco_parser_zoom.png
   :alt: The ECO around the parser: the rerouted nets and the five spare groups used

Not run or not judged
---------------------

- The window sweeps run on the release 1.2 RTL only (run signoff-09); the patch does not touch the
  classifier, and the sweeps' copy of the RTL is not the patched one.
- The power figures of ``make eco-power`` use the layout stages' extraction and no cell delays, so glitch
  power is left out.
