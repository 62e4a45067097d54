# Sennar-FHP

Sennar-FHP is the O-RAN 7.2x fronthaul U-plane packetizer and reorder engine of a 4T4R radio-unit SoC.
Four receive lanes bring frequency-domain IQ from the low-PHY chiplet, and the uplink compresses each
resource block to 9-bit block floating point and sends eCPRI packets to the Ethernet MAC. The downlink
checks and classifies eCPRI packets from the MAC, keeps their PRBs in a reorder buffer of eight SRAMs,
and plays each symbol out at its strobe on four transmit lanes. It is one flat ASAP7 block,
`sennar_fhp`, with ten SRAM macros, and releases 1.2 to 1.4 run its core clock at up to 1.25 GHz.

![Routed layout of release 1.4: the reorder macro row at the south, frame buffers at the east, cells shaded by unit, pins on the die edges](runs/routed_layout.png)

**Release 1.4 is a base-layer revision of release 1.3**, laid out again from its RTL. The sequence clear of
1.3 is folded into `rtl/` and `tb/` equals the locked testbench. Four defects are mended in the RTL, each
with directed runs beside the locked testbench that pass on `rtl/` and fail on a copy with the mend taken
out (`make directed`, `make directed-cases`, 15 runs and 15 cases):

- `ul_axis_tvalid`, `dl_axis_tready` and `reg_ack` are ANDed with the core reset synchroniser's output, so
  no port takes a transfer from the fall of `core_rst_n` until the core is out of reset, with or without a
  clock.
- Every transmit data, frame and `tx_fclk` pin is ANDed with the transmit reset synchroniser's output, so
  every nibble launched after `tx_rst_n` falls is idle and `tx_fclk<i>` is low in transmit reset.
- The elapsed count is 17 bits and saturates at 131,071, above any two symbol lengths.
- The downlink class is sampled in the cycle of the header's last beat and is ready when the first PRB of
  a packet with no gap completes.

The reorder SRAM clock branch is now placed by query and balanced over the channels, and `make
clock-check` takes skew and insertion over every sink of core_clk and tx_clk, the SRAM clock pins and the
lane pin flops included, on the sign-off run's parasitics. The timing views carry the combinational arcs
that the gates add, from `core_rst_n` and `tx_rst_n`, written and checked from the block's own timing.
From a clean checkout of commit 218a7c0, `make signoff SIGNOFF_FLAGS=--record` gave SIGNOFF PASS on 30
groups with every own check passing (run signoff-13, final.def sha256 0a3ba2a270c8), and its recorded
figures equal those in `runs/signoff.csv`. From another clean checkout of the same commit, `make release`
gave SIGNOFF PASS on 31 groups, with the committed views equal to the rebuilt ones, all eleven planted
faults caught (the ten damaged views and the sequence clear reverted) and the 19 recorded figures matched
(run release-08). The tag v1.4, where tags are kept, is on the commit that adds this record, which changes
only documents and records after 218a7c0. The record of the release is `runs/release_1_4.rst`.

Release 1.3 (commit eec32b0, tag v1.3 where tags are kept) is a metal-only change of release 1.2. Its ECO
scripts and patches (`eco/`, `mk/eco*.mk`), its configuration `signoff/sennar_fhp_eco.toml` and its views
`views_eco/` stay in the tree, outside the build and CI, and run at eec32b0 (`make eco-layout`, `make
eco-release`). Its record is `runs/eco_1_3.rst`, with its sign-off on runs signoff-10 and release-06.
The locked testbench is now 1.3's patched one, so a sign-off run at a955e69 or eec32b0 fails the lock
check; their verdicts stand on those runs.

**Release 1.2 is the 1.25 GHz grade** of release 1.1.1: core_clk at 800.0 ps, the same function, ports,
outline, pins and other clocks, signed off at every corner in both modes. A chip that runs core_clk at
1.0625 GHz uses it too, with the reset values of the symbol registers. From a clean checkout of commit
1edfe1e, `make signoff` gave SIGNOFF PASS on 29 groups with every own check of the target passing, and
recorded `runs/signoff.csv` (run signoff-09). From a clean checkout of commit a955e69, which adds that
record, `make release` gave SIGNOFF PASS on 31 groups, with the committed views equal to the rebuilt
ones, all nine planted faults caught and the 19 recorded figures matched (run release-05). Release 1.2 is
commit a955e69, tagged v1.2 where tags are kept. Its layout comes from commit d57954c, and every later
checkout rebuilds it exactly (runs layout-compare-02 and signoff-10). The path from the first route at
800 ps to this layout is in `runs/release_1_2.rst`, and the aims that 1.2 misses are listed under Open.

Release 1.1.1 (commit 551bb2e, tag v1.1.1 where tags are kept) is the hand-off of release 1.1 at 1.0625
GHz: the RTL, layout and sign-off figures of release 1.1 with new views and their checks. From clean
checkouts of 551bb2e, `make signoff` gave SIGNOFF PASS with every own check passing (run signoff-08) and
the release run passed with the damaged views caught (run release-04, `runs/signoff-08-release-04.rst`).
It stays buildable from its commit.

Release 1.1 (commit b4e2455, tag v1.1) took back area and clock power from release 1.0 with the same
function, ports, clocks, modes and targets: receive FIFOs at 16 entries, FIFO storage written through a
clock gate per entry, and an outline derived from the netlist at 52% starting utilization (records
`runs/signoff-05.rst` and `runs/signoff-06-release-02.rst`).

Release 1.0 remains buildable from commit f75237c (tag v1.0 where tags are kept): check it out and run
`make route`, `make signoff` or `make handoff` there.

## Targets and results

Release 1.4, from run signoff-13 (clean checkout of 218a7c0) and the own checks that `make signoff` ran on
it, clock and lane figures on that run's parasitics.

| Target | Limit | Release 1.4 |
|---|---|---|
| Setup and hold, func and shift, SS, TT and FF, extracted, 5% OCV | no negative slack; hold at least +5 ps | setup +8.6 ps, hold +12.6 ps |
| Hold by path class | at least +5 ps | pass (`make hold-classes`) |
| DRC, LVS, routing, grid, clocks, electrical, constraints, exceptions | sign-off checks | pass, 30 groups |
| Power on the workload | | 76.6 mW at 1.25 GHz (clock 5.64 mW, 7.4%); 70.2 mW at 1.0625 GHz on the same layout and parasitics (clock 5.04 mW, run power-periods-03) |
| Die area | at most 78,850 um2 | 75,251 um2, the 1.1.1 outline and pins (`make lef-compare`) |
| Cell area, standard cells | | 11,471 um2 |
| Static IR drop at the power above | 3% a rail | 0.91% VDD, 1.24% VSS |
| Size | ceiling 100,000 cells | 50,130 synthesized |
| core_clk and tx_clk trees over every sink, SS and FF | skew 80 ps, insertion 350 ps | core_clk 54.5 ps and 294.7 ps at SS, 77.1 ps and 231.5 ps at FF; tx_clk 28.7 and 140.4, 20.6 and 93.5 (`runs/lane_table.rst`) |
| Transmit sub-tree and output stage | 300 ps at SS | 256.7 ps |
| Receive window margin, every lane, SS and FF | 260 ps stable either side | at least 137.6 ps |
| Transmit pin skew, every lane, SS and FF | within 100 ps | at most 31.4 ps |
| Lane cells | the same cells on every pin of a lane | pass, 8 lane groups |
| SLVT share | at most 32% | 7.7% |
| Uplink rate, downlink burst rate, playout latency | 367 M/s, 1,340 M/s, 7 cycles | 469.6, 2,195.1, 6 |
| Coverage | 90% of lines and branches | 99.8% and 99.06% |
| Mutants caught | 85% of 30, and 70% of 20 in control | 27 of 30 and 19 of 20, survivors 11, 17, 19 and 110 (`runs/mutants.rst`) |
| Directed runs | each passes, and fails with its mend out | 15 of 15, 15 of 15 caught |
| Four-state reset runs and scan flush | own checks | pass |
| Hand-off views against the layout | abstract matches, Liberty within 1 ps | every timed and combinational arc, 0.16 ps worst on 1,564 (func) and 0.02 ps on 1,588 (shift) arcs; block within 0.43 ps of sign-off's timer; 10 damaged views caught |
| Reference registers of the constraint copies | equal to the run's | 36 of 36 |
| Constraint copies against sign-off's port slacks, MAC, symbol time and scan, SS and FF, both modes | within 1 ps | all 1,656 equal (`make handoff-sdc-check`, run sdc-check-03) |
| Abstract against release 1.1.1's | outline and pins equal | equal, 346 pins |
| Lane table from the views alone, at a chip top | within 2 ps of the block's table | fails: transmit skew 9.9 to 17.4 ps above, receive lanes 0 and 2 up to 2.4 and 4.4 ps below (run chip-lane-06, Open) |

Releases 1.0 to 1.3:

| Target | Limit | Release 1.0 | Release 1.1 (1.1.1 where named) | Release 1.2 (1.25 GHz) | Release 1.3 (metal-only ECO of 1.2) | From |
|---|---|---|---|---|---|---|
| Setup and hold, func and shift, SS, TT and FF, extracted, 5% OCV | no negative slack; hold at least +5 ps for flat timing | setup +11.2 ps, hold +11.3 ps | setup +10.9 ps, hold +11.0 ps | setup +11.5 ps, hold +11.9 ps; core_clk worst +28.8 ps (`ul_axis_tready`) | setup +11.5 ps, hold +11.9 ps (ECO configuration, run signoff-10) | 1.2: run signoff-09; 1.1: signoff-05 |
| Hold by path class (SRAM inputs, scan, lane stages, ports, registers) | at least +5 ps | at least +11.3 ps | at least +11.0 ps | at least +11.9 ps | at least +11.9 ps (`make eco-hold-classes`, signoff-10) | `scripts/hold_classes.py` on runs signoff-09 and signoff-05 |
| DRC, LVS, routing, grid, clocks, electrical, constraints, exceptions | sign-off checks | pass (DRC on 169 of 841 windows) | pass (DRC on 157 of 784 windows) | pass (DRC on 157 of 784 windows) | pass (DRC on 157 of 784 windows), signoff-10 | runs signoff-09 and signoff-05 |
| Power on the workload | | 80.0 mW | 69.5 mW (clock 4.35 mW, from 7.48) | 77.1 mW at 1.25 GHz (clock 5.92 mW, 7.7%); 70.7 mW at 1.0625 GHz on the same layout and parasitics (clock 5.30 mW, 7.5%) | 77.1 mW (clock 5.93 mW), signoff-10; the change adds under 1 uW on the workload and on an uplink-only run (eco-power-01) | 1.2: run signoff-09 and power-periods-02; 1.1: signoff-05 |
| Static IR drop at the power above | 3% a rail | 0.97% VDD, 1.21% VSS | 0.90% VDD, 1.09% VSS | 1.38% VDD, 1.67% VSS | 1.67% VSS, as 1.2 (signoff-10) | runs signoff-09 and signoff-05 |
| Die area | at most 78,850 um2; 75,252 um2 for 1.1 | 78,849 um2 (280.8 um square, 51.9%) | 75,251 um2 (274.32 um square, 51.4%) | 75,251 um2, the 1.1 outline and pins | 75,251 um2, 1.2's outline and pins (frozen group, signoff-10) | runs signoff-09 and signoff-05, `make lef-compare` |
| Cell area, standard cells | | 13,025 um2 | 11,062 um2 | 11,413 um2 (8,697.7 synthesized, ceiling 9,028.6 for the 270.0 um core) | 11,413 um2: no cell added, removed, moved or resized; 15 spare gates connected | runs signoff-09, route-800-04 and signoff-05 |
| core_clk and tx_clk trees, every corner | skew 80 ps, insertion 350 ps | core_clk 23.1 ps and 325.8 ps at SS, tx_clk 35.0 ps and 182.0 ps | core_clk 19.9 ps and 335.8 ps at SS, tx_clk 41.0 ps and 138.8 ps; FF 23.2 and 229.9, 27.0 and 89.4 | core_clk 40.4 ps and 279.3 ps at SS, tx_clk 28.0 ps and 138.1 ps; FF 35.4 and 193.5, 19.1 and 91.5 | core_clk 40.3 ps and 279.3 ps at SS, tx_clk 28.0 ps and 138.1 ps; FF 35.4 and 193.5, 19.1 and 91.5; frozen clock tree | `make clock-check` on the parasitics of signoff-09 and signoff-05 |
| Transmit sub-tree and output stage | 300 ps at SS | 271.5 ps | 220.0 ps | 233.0 ps | 233.0 ps | `runs/lane_table.rst` |
| Receive window, both edges, every lane, SS and FF | 260 ps stable either side | margin at least 155.1 ps | margin at least 154.2 ps | margin at least 142.8 ps | margin at least 142.8 ps, every figure of 1.2 | `runs/lane_table.rst` on the parasitics of signoff-09 and signoff-05 |
| Transmit pin skew, both edges, every lane, SS and FF | within 100 ps of tx_fclk | at most 28.8 ps | at most 29.1 ps | at most 28.5 ps | at most 28.5 ps, every figure of 1.2 | `runs/lane_table.rst` on the parasitics of signoff-09 and signoff-05 |
| Lane cells, every pin of a lane | the same output or capture cells | | pass, 8 lane groups | pass, 8 lane groups | pass, 8 lane groups | `make lane-cells-check` in `make signoff`, runs signoff-09 and signoff-08 |
| SLVT share | at most 32% of cells | 3.7% | 5.3% of routed cells | 6.7% of routed cells | 6.7% of routed cells | `make slvt-check` in runs signoff-09 and signoff-08 |
| Size | ceiling 100,000 cells, planned about 50,000 | 72,541 cells | 51,186 cells | 52,882 cells | 52,882 cells; 52,892 synthesized from the patched RTL | runs signoff-09 and signoff-05; by unit in the plan |
| Uplink rate, four lanes streaming | at least 367 M elements/s | 469.4 | 469.4 | 469.6 | 469.6 | `FIGURE ul_msps`, runs signoff-09 and signoff-05 |
| Downlink burst rate | at least 1,340 M elements/s | 1,866.2 | 1,866.2 | 2,195.1 | 2,195.1 | `FIGURE dl_msps`, runs signoff-09 and signoff-05 |
| Playout latency | at most 7 core cycles | 6 | 6 | 6 | 6 | `FIGURE playout_latency_cycles`, runs signoff-09 and signoff-05 |
| Coverage | 90% of lines and branches | 99.8% and 99.1% | 99.8% and 99.1% (99.071% of branches) | 99.8% and 99.069% of branches, the same five uncovered | 99.8% and 99.069% on the patched RTL, the same five branches uncovered | runs signoff-09 and signoff-05 |
| Mutants caught | 85% of 30, and 70% of 20 in control | 29 of 30 and 19 of 20 | 27 of 30 and 19 of 20 | 27 of 30 and 19 of 20, survivors 12, 16, 19 and 110 | 27 of 30 and 19 of 20 on the patched RTL, the same survivors | runs signoff-09 and signoff-05, `runs/mutants.rst` |
| Gate-level runs, equivalence, RTL match, crossings | sign-off checks | pass | pass | pass | pass; equivalence with the synthesized patched RTL, RTL match with the patched RTL | runs signoff-09 and signoff-05 |
| Scan flush and four-state reset runs | own checks | pass | pass, gated storage in the chains | pass on the 1.2 netlist | pass on the ECO netlist | `make gls` in `make signoff`, runs signoff-09 and signoff-08 |
| Hand-off views against the layout | abstract matches, Liberty within 1 ps | pass, worst arc 0.59 ps on 15 pins | 1.1: Liberty up to 2.49 ps off on `dl_axis_tdata[0]`. 1.1.1: every timed pin of func and shift views, 0.69 ps worst on 1,456 arcs, block within 0.23 ps of sign-off's timer | every timed pin, 0.03 ps worst on 1,456 (func) and 1,480 (shift) arcs | every timed pin of `views_eco/`, 0.03 ps worst | `make handoff-check` in run signoff-09; `runs/handoff_views.rst`, run handoff-02 |
| Constraint copies against sign-off's port slacks, MAC, symbol time and scan, SS and FF, both modes | within 1 ps | | 1.1.1: all 1,656 slacks equal in sign-off's timer with the hand-off parasitics | all 1,656 slacks equal in sign-off's timer with the hand-off parasitics | all 1,656 slacks equal | `make handoff-sdc-check`, runs sdc-check-02 and sdc-check-01 |
| Abstract against release 1.1.1's | outline and pins equal | | | equal, 346 pins | equal to 1.2's, 346 pins (`make eco-lef-compare`) | `make lef-compare` in run signoff-09 |
| Layout of the release against 625a2a4 | equal | | 1.1.1: DEF identical, GDS equal apart from 227 record dates | | 1.2 base rebuilt equal to d57954c's: DEF identical, GDS apart from 270 dates (layout-compare-02) | `make layout-compare`, runs layout-compare-01 and signoff-08 |
| Metal-only change: cells added, removed, moved, resized; nets rerouted | 0 cells; the nets the change needs | | | | 0, 0, 0, 0; 34 nets; 23 cells touched: 15 spare gates of groups 8, 11, 22, 23 and 35 connected, and a pin moved on 8 cells of 1.2 (the four `seq_seen` flops, the gate enable's OR and its three other readers) | frozen and goals groups of signoff-10, `eco/patch.tcl` |
| Masks held from the 1.2 layout | every layer above those the change needs | | | | V4 to V8 and M5 to M9 unchanged; M1 to M4 and V1 to V3 changed | frozen group of signoff-10, `make eco-layout` (`runs/eco_1_3.rst`) |
| Lane table from the views alone, at a chip top | within 2 ps of the block's table | | 1.1.1: receive within 0.8 ps; transmit skew 8.0 to 14.4 ps above (open) | receive lanes 1 to 3 within 0.6 ps, lane 0 within 2.5 ps (its falling-edge hold over the bound); transmit skew 10.3 to 16.7 ps above (open) | every figure of 1.2, so the same misses (chip-lane-04) | `runs/chip_lane_check.rst`, runs chip-lane-03 and chip-lane-02 |

Run names refer to `runs/runs.csv` and the records beside it. The 1.2 figures come from run signoff-09,
`make signoff SIGNOFF_FLAGS=--record` in a clean checkout of commit 1edfe1e, whose layout is that of
d57954c (final.def sha256 cfd1c890f7c2, the same in every clean checkout since). The SRAMs have typical,
abstract views only, so every figure on a path through them, and the power and IR figures, are
estimates. 1.0 figures are those of its README (runs signoff-02 and release-01). The 1.3 figures come from
run signoff-10, `make signoff ECO_SIGNOFF_FLAGS=--record` in a clean checkout of commit 3cebd73, on the
ECO layout (final.def sha256 f8ecf174bc18) and its own checks; the same run passed the 1.2 configuration on
the rebuilt base with its 19 recorded figures matched.

## Release 1.3 changes

- Function. Clearing `DL_ENABLE` forgets every stream's expectation on each edge of the parser's clock
  while it is clear, ahead of the header check's update, and the parser's clock gate opens while
  `~DL_ENABLE & |seq_seen`, so the clear needs no beat and the gate closes after it (findings R28 and R31).
  The interface specification states the rule (Sequence check) and the outcome of a clear that meets a
  packet's header check or has no beat between clear and set (Requests that meet). The integration notes
  tell software what changed.
- Patches. `eco/rtl.patch` and `eco/tb.patch` are applied by `make eco-sources` to a copy in
  `build/eco/src`; `rtl/` and the locked testbench are those of release 1.2. The patched `DL_ENABLE` case of
  `test=dl_format` restarts each stream at a fresh SEQ_ID with the scoreboard forgetting at the clear, and
  a new case clears and sets `DL_ENABLE` with no beat between (R30). `make eco-directed` adds three
  directed runs on the downlink, and `make eco-directed-cases` sees each of them fail on the 1.2 RTL.
- Gate patch. Fifteen spare gates of groups 8, 11, 22, 23 and 35 (`eco/patch.tcl`): the four `seq_seen`
  flops load their release 1.2 next state AND `DL_ENABLE`, and the gate enable's OR takes `beat_valid`
  OR the forget term, with its three other readers moved to a copy of the old enable. The gate term was
  chosen over a spare flop on core_clk, which would also have changed a clock net and the tree (R32).
- Layout. `make eco-layout` refuses a base other than the 1.2 layout, cuts the moved pins from the base
  wiring, joins the spares in the router with the change's nets held to M2 to M4, and fails if any wire or
  via from V4 up differs from 1.2 (`runs/eco_1_3.rst`, three earlier ways of drawing it included).
- Sign-off. The ECO configuration includes the same limits, a frozen table against the 1.2 final DEF
  (base layers, pins, pin order, outline, ports, clock tree and every layer from V4 up, with no exception),
  and goals of 0 cells added, removed, moved and resized and at most 40 nets rerouted. Its views are built
  in `build/handoff_eco` and committed in `views_eco/`, with reference registers of their own
  (`constraints/reference_registers_eco.tsv`); `views/` stays 1.2's (R29). A release fault drops the RTL
  half of the patch. `make signoff` runs both configurations side by side and the own checks on the ECO
  layout; `make eco-release` is the ECO's release run. CI adds the ECO configuration's lock, design and
  bench on the patched copy and the directed runs.

## Release 1.2 changes

- Constraints and settings. The functional constraints set `core_period` 800.0 and the design file gives
  core_clk 0.8 ns; `make period-check` holds the two equal. The simulator and stress runs take the
  design file's period, and the chip lane check and the view constraints read the constraints' period.
  The scan ports keep a fixed 280 ps in func. The crossing, register port and core reset bounds follow
  the period. Every other clock, budget, uncertainty and derate is that of 1.1.1.
- CI runs the twelve runs at 800 ps in sign-off's bench and at 941.2 ps in `make sim-periods`, and `make
  signoff` adds 941.2 and 870 ps. `.ci/run` took about 20 minutes on a clean clone of 1edfe1e beside a
  sign-off run (run ci-13), where it took 30 at 0c90576.
- MAC ports (finding R18). `ul_axis_tready` reaches a clock gate on the port register, `ul_axis_tvalid`,
  a registered pop and the packet pulses, and no longer the output FIFO's count (`runs/ul_stream.rst`).
  `dl_axis_tvalid` reaches `beat_valid` and the ready select: the beat register loads on every edge,
  since its readers qualify it. No cycle at the ports moves, which `make ul-stream-check` and `make
  dl-stream-check` show against the 1.1.1 RTL under toggling and stalled handshakes.
- Downlink classification and size check. The size and range terms are registers written with
  `PRBS_PER_SYMBOL`, and the classifier forms the symbol indices and distances over its header stages,
  with every term of the playing symbol switching with it and its lock (finding R23, `make
  classify-check`, record `runs/dl_classify.rst`).
- core_clk tree. A trunk from a root buffer at the port to a tap for the downlink units and the register
  file and one for the rest, the reorder SRAM clocks on a branch of their own, and setup repaired to a 30
  ps margin in the tree stage (`runs/clock_tree_800.rst`). The parser's registers behind the MAC input
  pins hang on the second tap, near the mean arrival that the port budgets count from. The tx_clk and
  lane trees come from the scripts of 1.1.1, rebuilt on the new placement.
- The routed hold round keeps 20 ps of extra margin at the SRAM clock pins, as the earlier repairs do.
- Floorplan. The synthesized cells (8,697.7 um2) keep the 270.0 um core, and every signal pin takes its
  place in the 1.1.1 abstract (`flow/pin_places.tcl`), so the outline and pins are those of 1.1.1 (`make
  lef-compare`).
- Timing views. An output pin's capacitance is written as the value that its load index counts, which took
  the Liberty check's worst arc from 1.10 ps to 0.03 ps. The chip's constraint copies name the reference
  registers that sign-off chose on the 1.2 layout (runs signoff-part-04 and signoff-09 chose the same 36).
- The power at both frequencies (`make power-periods POWER_SIGNOFF=...`, `runs/power_periods.rst`) times
  a sign-off run's layout and parasitics with activity from our own workload runs at each period.
- The interface specification gives the symbol registers' values at 1.25 GHz (2248, 45247 and 44596) and
  states the pass end in core cycles (finding R24).
- The stress benches pay out their clock offsets in 1 ps steps, so the ppm cases drift as named, and the
  receive check cases fill a 4-entry FIFO at 941.2 and 800 ps (`runs/stress_800.rst`).

## Release 1.1.1 changes

- Timing views. The writer characterised each input with an ideal ramp on a lumped load, and a chip that
  drives a pin with sign-off's driver read setup and hold up to 13.25 ps off the block on long pins. Every
  data pin's setup, hold and clock-to-output tables are now written from the block's own timing with that
  driver under 0 to 80 fF of chip wire, indexed by the slew that a chip session finds at the pin.
- Shift views at SS and FF, with the scan enable timed against every clock.
- The hand-off extraction gives the via layers the platform's resistance, so its SPEF equals sign-off's.
  The hand-off timing sessions turn off the router's joint-input model, as sign-off times.
- `make handoff-check` times every pin with an arc in each view, in a chip top and in the block, and the
  clock pins' tree paths. `make handoff-check-cases` judges nine damaged views, which are also release
  faults of the sign-off configuration.
- The chip's constraint copies, one file a mode and corner, count each budget from the register that
  sign-off's helper chose in run signoff-05 (`constraints/reference_registers.tsv`).
- `make chip-lane-check` times the lane table at a chip top through the views alone, and `make
  layout-compare` holds a rebuilt layout to the released one.

## Release 1.1 changes

- Receive FIFOs 33 bits x 16 (32 in 1.0, 12 derived). The transmit FIFOs stay at 66 bits x 16 (7
  derived): at 8 entries the locked testbench run `test=tx_underflow` fails, because the pass of a
  symbol under a slow core_clk ends after the next strobe and the packets of the symbol after next are
  classified early (`runs/tx_depth_trial.rst`). The interface specification now gives the pass end
  against the lanes' last pair (section Reorder buffer and playout).
- Storage of every crossing FIFO written through one clock gate per entry, opened by the push to that
  entry, with scan enable as its test enable, and no hold multiplexer. The transmit storage was gated
  after a trial clock tree (`runs/clock_gating_trial.rst`). The storage is a packed array, so that the
  sign-off RTL check reads it as flops.
- Inverters behind flops measured by unit (plan, section Size): 7,952 remain, against 16,816. Synthesis
  stores no complement under the register policy that the sign-off checks need, so the netlist is the
  same with or without the same-polarity rule. The receive capture flops and the transmit output stage
  keep their 1.0 cells, and `make lane-cells-check` holds every pin of a lane to the same cells.
- Outline derived by the floorplan at 52% starting utilization: a 270.0 um core and a 274.32 um die
  (280.8 um in 1.0), with the same floorplan, pin edges and pin order (`flow/pin_order.tcl`, from the
  1.0 floorplan). The abstract and every pin coordinate move, as the integration notes state.
- Cells by unit against 1.0 and against the first estimate of about 50,000 are in the plan, section Size.

## What is closed and what is open

Closed in release 1.3:

- The sequence rule and its hazards (findings R28 to R32), each with its test or run in the design
  review table: the patched `test=dl_format` and a new case in the twelve runs, three directed runs seen
  failing on the 1.2 RTL, the RTL half of the patch planted out as a fault, the gate term's power, and the
  gate term chosen over a spare flop by the masks each changes.
- A metal-only change on the rebuilt 1.2 layout: 15 spare gates of five groups, 34 nets rerouted on M2 to
  M4, no cell added, removed, moved or resized, and every mask from V4 up, the clock tree, pins, pin order
  and outline unchanged (frozen group, 16 of 16).
- Sign-off of the ECO configuration with every own check on the ECO layout (run signoff-10), with the
  1.2 configuration passing on the rebuilt base, its views in `views/` and its record rows unchanged.
- The ECO views in `views_eco/`, with the abstract equal to 1.2's outline and pins, the hand-off checks,
  the constraint copies against the run's port slacks, and CI with the ECO configuration's lock, design
  and bench (runs ci-15 and ci-16, 20.4 and 14.6 minutes).
- The release run of the ECO from a clean checkout with one target (`make eco-release`, run release-06):
  SIGNOFF PASS with the ten faults caught and the record matched.

Closed in release 1.2:

- core_clk at 800.0 ps from one figure in the constraints and the design file, with every other place
  reading it (`make period-check`), and scan ports at a fixed 280 ps.
- Sign-off at every corner in both modes: SIGNOFF PASS on 29 groups in run signoff-09, with the own
  checks of `make signoff` passing on that run: floorplan, pin order and scan settings, reserved M7
  tracks, SLVT share, clock trees, lane table and lane cells on the sign-off parasitics, the four-state
  reset runs and the scan flush on the 1.2 netlist, the hand-off checks with nine damaged views, the
  abstract against 1.1.1's, the reference registers, and the twelve runs and window sweeps at 941.2 and
  870 ps. The hold classes (at least +11.9 ps against the +5 ps kept for flat timing) were run on the
  run's tables afterwards, since `make signoff` called them only from a later commit on (`make
  hold-classes`, which also fails on a missing table, a class without a path and a 1 ns floor).
- MAC ports (finding R18), the downlink classifier and size check (R23), the core_clk trunk tree and the
  SRAM hold margin, each with its own directed check and record (`runs/release_1_2.rst`).
- The outline, macro places and pins of 1.1.1 (R21), and the hand-off views rebuilt in `views/` with
  every arc within 0.03 ps of the block.
- Power at 1.25 GHz from sign-off and at 1.0625 GHz from our own run on the same layout and parasitics,
  both with their clock share (`runs/power_periods.rst`); static IR within 3% a rail.
- The release run from a clean checkout with one target (`make release`, run release-05): SIGNOFF PASS
  with the nine damaged views caught and the record matched.
- The design review table marks R18 to R27 with the run or test that covers each.

Closed in release 1.4:

- The four defects at the ports and in the classifier (findings R33 to R36), each with directed runs
  that pass and fail with the mend taken out, in CI.
- The 1.3 sequence clear in `rtl/`, and `tb/` equal to the locked testbench (`signoff lock`).
- The reorder SRAM clock branch placed by query, and the clock figures over every sink on the sign-off
  parasitics, within 80 ps and 350 ps at SS and FF (R37).
- The combinational arcs from the reset ports in the timing views, written and checked from the block's
  own timing (R38), and the transmit pins' clock-to-output arcs without the reset synchroniser's false
  path (R39).
- Sign-off from a clean checkout with every own check passing (run signoff-13), and the release run
  (run release-08).
- The interface specification and the integration notes give the port cases that they left open: the
  strobe spacing, the lanes after `core_rst_n`, the strobes after either reset, the write queue, the
  uplink packet's opening, register bits outside the fields and the rest.

Open in release 1.4:

- core_clk skew at FF is 77.1 ps over every sink, 2.9 ps under the 80 ps limit. The latest sink at both
  corners is a reorder SRAM clock pin, so the branch is now late rather than early. TT is not measured.
- The transmit output stage reads 256.7 ps at SS (233.0 in 1.2), because every pin gained the reset gate,
  within the 300 ps budget.
- The paths from the transmit reset synchroniser through the pin gates are a false path, held by an
  assertion in the directed transmit reset runs. The ports gated with the core reset are timed.
- Transmit lanes can send for up to 12 tx_clk cycles after `core_rst_n` falls, as the interface
  specification states.
- Through the views at a chip top (`make chip-lane-check`, run chip-lane-06) the transmit skew reads 9.9
  to 17.4 ps above the block's table, as in 1.2, and receive lanes 0 and 2 up to 2.4 and 4.4 ps below it,
  over the check's 2.0 ps bound. The cause for lane 2 has not been traced (`runs/chip_lane_check.rst`).
- The answers to the mutant survivors 11 and 17, changes that earlier draws answered, were not run again
  on 1.4 (`runs/mutants.rst`).

Open in release 1.3:

- The new path with the least slack, the parser gate's enable, keeps +33.4 ps at SS by the ECO stage's
  extraction, under the +40 ps that release 1.2 aimed at for core_clk families before detailed routing. Its
  86 um wire from spare group 8 to group 22 was where the nearest free NOR2 stood (`runs/eco_1_3.rst`).
- The change reaches M4, not only M1 to M3 as the plan hoped for a gate-only change: the nets that gain a
  pin carry M4 wiring, which the router keeps or moves. The spare flop was compared by the masks it would
  change on the nearest clock net, not drawn.
- The window sweeps ran on the 1.2 RTL only; the patch leaves the classifier as it was. The power of the
  gate term (`make eco-power`) uses the layout stages' extraction and no cell delays, not sign-off's.
- The directed runs drive `DL_ENABLE` at the downlink's ports, not through register writes, and their kills
  do not count in sign-off's mutant check. The testbench's scoreboard does not model a header check that
  falls while `DL_ENABLE` is clear, which no run of the twelve makes.

Open and listed in release 1.2 (carried by 1.3, whose layout changes none of them):

- `ul_axis_tready` into the frame buffer's port gate keeps +19.2 ps at global route (run
  survey-final-04), under the +40 ps aimed at for every core_clk family before detailed routing; it ends
  at +28.8 ps at sign-off. The gate's clock arrives about 110 ps before the reference register's, the
  gate asks 66 to 73 ps of setup, and hold repair put 102 ps of buffers between the pin and its input
  buffer, ahead of every load, where only three registers need hold padding. A hold multiplexer in place
  of the gate read the same (route-800-04b), and a trial that gave the gate's logic its own input buffer
  took the gate to +30.9 ps but `ul_axis_tvalid` to +12.3 ps, since both share the first inverter (run
  trial-ready-split). A split along each register's logic cone is the next step (`runs/release_1_2.rst`).
- core_clk skew at SS is 40.4 ps on the sign-off parasitics (`make clock-check`) and sign-off's own
  figure 40.5 ps, against the 40 ps aimed at for the 1.25 GHz tree (the limit is 80 ps).
- The tx_clk tree and the lane sub-trees come from the 1.1.1 scripts, but the tree builder rebuilt them on
  the new placement. The transmit output stage reads 233.0 ps (220.0 in 1.1) and the least receive
  margin 142.8 ps (154.2), within their budgets. The transmit skew columns moved by 0.6 ps at most.
- Through the views, lane 0's falling-edge receive hold reads 2.2 ps (SS) and 2.5 ps (FF) below the
  block's table, over the 2.0 ps bound of `make chip-lane-check` (lanes 1 to 3 agree within 0.6 ps). The
  tree builder placed rx_fclk0's first buffer 78.8 um from its pin, so the pin drives 8.4 fF of wire that
  the view gives as a lumped 10.74 fF. Moving the lane roots after the tree raised tx_clk skew to 58.1 ps
  (run trial-lane-roots), so they must be placed before the tree is built.
- Branch coverage is 99.069% (532 of 537) against 99.071% in 1.1.1, with the same five branches
  uncovered; the share moved because changed logic removed covered branches. Lines 99.828%.
- The derate lost between the downlink units was measured on the trial tree only
  (`runs/clock_tree_800.rst`); the final layout's global route credits 15 ps of common path to most of
  those families.
- `make stress-check-cases` has three new cases that fill the 4-entry FIFO at both periods, because the
  1.1 cases no longer filled it at 800 ps (`runs/stress_800.rst`).
- `make classify-check` always releases the old lock before
  the strobe, so it does not classify against a lock that changes in the strobe cycle without a release.

Carried from 1.1.1, unchanged by 1.2:

- Through the views the chip reads transmit pin skew above the block's lane table, because a view has
  no common clock path on which to take the derates off (10.3 to 16.7 ps above in 1.2). `make
  chip-lane-check` fails on those columns and stays listed (`runs/chip_lane_check.rst`).
- Mutant 19 (core_clk inverted at one transmit storage clock gate) is listed as timing only, and 110 (the
  first stage of a receive reset synchroniser) as a release moved by one cycle that the specification
  does not fix (`runs/mutants.rst`).
- The straddle sweep of `test=lock` never puts the lock before PRB 0 or PRB 1, so its first-PRB check
  cannot fail, and the packet "N+2 for playout" in the same run is only 3 core cycles clear of the lock
  at 16 transmit entries (`runs/window_sweeps.rst`). The same holds at 870 and 800 ps.
- `TX_UNDERFLOW` loses counts while core_clk is stopped or slower than one lane slot (16.28 ns), because
  the underflow pulses cross as a toggle. The specification does not say what the counter does then.
- A gate-level run whose flops all start unknown, with the lane clocks started late, stays unknown in the
  crossing handshake. The handshake model recovers from every start state, so we take this as four-state
  pessimism. The model leaves out glitches, settling time, the data and traffic during recovery.
- Two crossings are listed with a reason and not verified by the sign-off command: the static
  `PRBS_PER_SYMBOL` into the receive lanes, and the reset ports beyond their synchronisers.
- The router's timer reads the chip's constraint copies otherwise than sign-off's on the outputs: it takes
  an output delay's reference register as a capturing clock (`make handoff-sdc-router`, tools notes). In
  sign-off's timer the copies give the run's port slacks (`make handoff-sdc-check`). In shift, a chip
  whose libraries pass no clock through a clock gate with its test enable held high leaves the MAC ports
  untimed (integration notes, section Clocks).
- The clock pins' pulse widths and periods in the views are the writer's and are not compared. The chip
  sessions of the Liberty check run in the router's timer only. The hand-off SPEF files for SS and FF hold
  one extraction, since the platform's rules have one model.
- The GDS merge reruns in a fresh checkout, because its rule goes by dates.
- DRC runs on the windows that the sign-off command draws (157 of 784), and the SRAMs are abstracts in the
  GDS with typical timing views only.

Closed in earlier releases and kept: the specification (`doc/interface.rst`, `doc/plan.rst`), the whole
RTL with all ten macros, the reference model and the twelve-run testbench, the stress runs (`make
stress`, `make stress-tx`, `make tx-depth-trial`, `make window-sweeps`), the protocol models (`make model`,
`make model-handshake`, outside CI), the constraints for `func` and `shift`, and the whole flow from
synthesis to the GDS in `make route`.

## Use

Required tools: the installed sign-off command `signoff`, which is the project's sign-off, and the
synthesis, layout, simulation and equivalence tools named in `tools/README.rst`, with Verilator, OpenROAD,
KLayout and, for `make model`, Rumur. `make model-handshake` also needs Yosys and the oxidd package,
which make installs into `build/handshake`. The ASAP7 platform is read from `$FLOW_HOME` (default
`/opt/orfs/flow`).

```
make ci          # what CI runs: the period check, sign-off's function groups at 800 ps, the testbench at
                 # 941.2 ps, the directed runs and their cases, the window sweeps, flow to placement, layout
                 # checks, early sign-off and equivalence
make synth       # build/syn/sennar_fhp.synth.v
make pnr         # build/pnr/detail_place.def
make route       # build/route/final.def and final.gds
make signoff     # route and views, the sign-off run (SIGNOFF_FLAGS=--record renews runs/signoff.csv), then
                 # the own checks on the layout
make release     # route, views and the hand-off check, then the release run of the sign-off command
make directed    # the directed runs beside the locked testbench; directed-cases sees each fail with its mend out
make period-check  # the core period of the constraints against the design file
make power-periods POWER_SIGNOFF=build/signoff/sennar_fhp  # power at 941.2 and 800 ps on a sign-off run's parasitics
make lef-compare # the built abstract against release 1.1.1's outline and pins
make hold-classes  # worst hold of each path class in the sign-off run's tables, at least 5 ps (after make signoff)
make handoff     # GDS, LEF, Liberty of func and shift, netlist, SPEF and SDC in build/handoff (after make route)
make handoff-check  # the abstract, and every timed pin of each Liberty view against the block
make handoff-check-cases  # damaged views that the hand-off checks must fail
make views       # copy the built views into views/ for a release commit
make chip-lane-check  # the lane table at a chip top through the views alone
make layout-compare LAYOUT_REFERENCE=DIR  # a rebuilt layout against a released one
make picture     # the routed layout picture
make sim         # the testbench in the simulator at the design file's period (SIM_PERIOD_NS=0.9412 for another)
make sim-periods # the twelve runs at 941.2, 870 and 800 ps
make window-sweeps-periods  # the window sweeps at the same three periods
make speed-survey CORE_PERIOD_PS=941.2  # synthesis to global route at another core period, and its path families
make stress      # receive FIFO stress runs; make stress-tx for the transmit credit loop (STRESS_PERIOD_NS=0.9412 for 941.2 ps)
make tx-depth-trial   # the testbench with 8 transmit FIFO entries
make window-sweeps    # both sides of each boundary of test=window and test=lock
make classify-check  # downlink classes decided around a strobe, against the reference model
make ul-stream-check # ul_axis back-pressure, every cycle against the 1.1.1 frame buffer
make dl-stream-check # dl_axis stalls and back-pressure, every cycle against the parent RTL
make lane-cells-check # every pin of a lane on the same cells in the routed layout
make gls         # four-state reset runs and the scan flush
make model       # reorder protocol models
```

A release run is `make release` from a clean checkout: `make route`, `make handoff` and `make
handoff-check`, then `signoff run signoff/sennar_fhp.toml --release`, whose faults time damaged views
against the block timing that the hand-off check leaves in `build/handoff/check`, and whose record check
compares the run with `runs/signoff.csv`. The release 1.3 ECO targets run at commit eec32b0 only.

CI runs `.ci/run`, which calls `make ci`. Every stage reruns when the content of its inputs changes.
