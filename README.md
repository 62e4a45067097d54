# Sennar-FHP

Sennar-FHP is the O-RAN 7.2x fronthaul U-plane packetizer and reorder engine of a 4T4R radio-unit SoC.
Four receive lanes bring frequency-domain IQ from the low-PHY chiplet, and the uplink compresses each
resource block to 9-bit block floating point and sends eCPRI packets to the Ethernet MAC. The downlink
checks and classifies eCPRI packets from the MAC, keeps their PRBs in a reorder buffer of eight SRAMs,
and plays each symbol out at its strobe on four transmit lanes. It is one flat ASAP7 block,
`sennar_fhp`, at 1.0625 GHz, with ten SRAM macros.

![Routed layout of release 1.1: the reorder macro row at the south, frame buffers at the east, cells shaded by unit, pins on the die edges](runs/routed_layout.png)

**Release 1.1.1 is the hand-off of release 1.1.** The RTL, the layout and the sign-off figures are those
of release 1.1, whose layout comes from commit 625a2a4. A layout rebuilt from later commits equals it: the
DEF byte for byte and the GDS record by record apart from its dates (`make layout-compare`). Release 1.1.1
changes the chip's views and their checks. The views are committed in `views/`, every data pin's tables
come from the block's own timing as a chip reads them, shift views join the functional ones, and the
chip's constraint copies count each port budget from the register that sign-off chose. From clean
checkouts of commit 551bb2e, `make signoff` gave SIGNOFF PASS with every own check passing (run
signoff-08), and `signoff run --release` after `make route`, `make handoff` and the hand-off check's block
timing gave SIGNOFF PASS with the committed views compared and the damaged views caught (run release-04). A
first release run (release-03) failed its faults group, because that checkout held no block timing for the
Liberty check to compare with. Commit 551bb2e is tagged v1.1.1
where tags are kept. Records: `runs/handoff_views.rst`, `runs/handoff_constraints.rst`,
`runs/chip_lane_check.rst` and `runs/signoff-08-release-04.rst`. Later commits change documents, run records
and the rule of `make handoff-sdc-check`, which neither run uses.

**Work toward a 1.25 GHz grade.** The main line is still release 1.1.1. Two steps toward a grade with
core_clk at 800.0 ps have landed on the 1.1.1 RTL, with no change to the RTL, the released constraints or
the layout:

- The testbench runs at the core_clk period that sign-off gives it (`+period_ns`). LEAD and the symbol
  lengths are times written as cycles at that period, and every check fixed in cycles stays literal. All
  twelve runs pass at 941.2, 870 and 800 ps (`make sim-periods`), every window sweep reaches both sides of
  its boundary at each (`make window-sweeps-periods`), and sign-off's function groups pass with the design
  file at 941.2 ps and, in a scratch copy, at 0.8 ns, with the coverage and mutant figures of 1.1.1 (runs
  function-941 and function-800, `runs/testbench_period.rst`). The crossing FIFO depths suffice at 800 ps
  (runs stress-02 and stress-03, `runs/stress_800.rst`).
- A speed survey takes the 1.1.1 RTL to global route at 800 ps with the released scripts (`make
  speed-survey CORE_PERIOD_PS=800.0`): 8,607.3 um2 of cells against the 9,028.6 um2 that keeps the 270.0
  um core, one core_clk family 0.3 ps short after the clock tree and none after global route, where the
  MAC inputs keep +35.7 ps. It lists every family that the grade must answer, with a change for each
  (run survey-800, `runs/speed_survey_800.rst`). These are the flow's estimates before detailed routing.

Release 1.1 (commit b4e2455, tag v1.1) took back area and clock power from release 1.0 with the same
function, ports, clocks, modes and targets: receive FIFOs at 16 entries, FIFO storage written through a
clock gate per entry, and an outline derived from the netlist at 52% starting utilization. The whole
sign-off run signoff-05 from a clean checkout of 625a2a4 recorded `runs/signoff.csv`, and the 1.1 figures
below are signoff-05's unless the row says otherwise (records `runs/signoff-05.rst` and
`runs/signoff-06-release-02.rst`).

Release 1.0 remains buildable from commit f75237c (tag v1.0 where tags are kept): check it out and run
`make route`, `make signoff` or `make handoff` there. The gating trial of 1.1 rebuilt it from that commit
to the clock tree stage on this machine (`runs/clock_gating_trial.rst`).

## Targets and results

| Target | Limit | Release 1.0 | Release 1.1 (1.1.1 where named) | From |
|---|---|---|---|---|
| Setup and hold, func and shift, SS, TT and FF, extracted, 5% OCV | no negative slack; hold at least +5 ps for flat timing | setup +11.2 ps, hold +11.3 ps | setup +10.9 ps, hold +11.0 ps | run signoff-05 |
| Hold by path class (SRAM inputs, scan, lane stages, ports, registers) | at least +5 ps | at least +11.3 ps | at least +11.0 ps | `runs/signoff-05.rst` |
| DRC, LVS, routing, grid, clocks, electrical, constraints, exceptions | sign-off checks | pass (DRC on 169 of 841 windows) | pass (DRC on 157 of 784 windows) | run signoff-05 |
| Power on the workload | | 80.0 mW | 69.5 mW (clock 4.35 mW, from 7.48) | run signoff-05 |
| Static IR drop | 3% a rail | 0.97% VDD, 1.21% VSS | 0.90% VDD, 1.09% VSS | run signoff-05 |
| Die area | at most 78,850 um2; 75,252 um2 for 1.1 | 78,849 um2 (280.8 um square, 51.9%) | 75,251 um2 (274.32 um square, 51.4%) | run signoff-05 |
| Cell area, standard cells | | 13,025 um2 | 11,062 um2 | run signoff-05 |
| core_clk and tx_clk trees, every corner | skew 80 ps, insertion 350 ps | core_clk 23.1 ps and 325.8 ps at SS, tx_clk 35.0 ps and 182.0 ps | core_clk 19.9 ps and 335.8 ps at SS, tx_clk 41.0 ps and 138.8 ps; FF 23.2 and 229.9, 27.0 and 89.4 | `runs/lane_table.rst`, signoff-05 parasitics |
| Transmit sub-tree and output stage | 300 ps at SS | 271.5 ps | 220.0 ps | `runs/lane_table.rst` |
| Receive window, both edges, every lane, SS and FF | 260 ps stable either side | margin at least 155.1 ps | margin at least 154.2 ps | `runs/lane_table.rst`, signoff-05 parasitics |
| Transmit pin skew, both edges, every lane, SS and FF | within 100 ps of tx_fclk | at most 28.8 ps | at most 29.1 ps | `runs/lane_table.rst`, signoff-05 parasitics |
| Lane cells, every pin of a lane | the same output or capture cells | | pass, 8 lane groups | `make lane-cells-check`, layout of 625a2a4 |
| SLVT share | at most 32% of cells | 3.7% | 5.3% of routed cells | `make slvt-check`, layout of 625a2a4 |
| Size | ceiling 100,000 cells, planned about 50,000 | 72,541 cells | 51,186 cells | run signoff-05; by unit in the plan |
| Uplink rate, four lanes streaming | at least 367 M elements/s | 469.4 | 469.4 | `FIGURE ul_msps`, run signoff-05 |
| Downlink burst rate | at least 1,340 M elements/s | 1,866.2 | 1,866.2 | `FIGURE dl_msps`, run signoff-05 |
| Playout latency | at most 7 core cycles | 6 | 6 | `FIGURE playout_latency_cycles`, run signoff-05 |
| Coverage | 90% of lines and branches | 99.8% and 99.1% | 99.8% and 99.1% | run signoff-05 |
| Mutants caught | 85% of 30, and 70% of 20 in control | 29 of 30 and 19 of 20 | 27 of 30 and 19 of 20 | run signoff-05, `runs/mutants.rst` |
| Gate-level runs, equivalence, RTL match, crossings | sign-off checks | pass | pass | run signoff-05 |
| Scan flush and four-state reset runs | own checks | pass | pass, gated storage in the chains | `make gls` in `make signoff` |
| Hand-off views against the layout | abstract matches, Liberty within 1 ps | pass, worst arc 0.59 ps on 15 pins | 1.1: Liberty up to 2.49 ps off on `dl_axis_tdata[0]`. 1.1.1: every timed pin of func and shift views, 0.69 ps worst on 1,456 arcs, block within 0.23 ps of sign-off's timer | `runs/handoff_views.rst`, run handoff-02 |
| Constraint copies against sign-off's port slacks, MAC, symbol time and scan, SS and FF, both modes | within 1 ps | | 1.1.1: all 1,656 slacks equal in sign-off's timer with the hand-off parasitics | `runs/handoff_constraints.rst`, run sdc-check-01 |
| Layout of the release against 625a2a4 | equal | | 1.1.1: DEF identical, GDS equal apart from 227 record dates | `make layout-compare`, runs layout-compare-01 and signoff-08 |
| Lane table from the views alone, at a chip top | within 2 ps of the block's table | | 1.1.1: receive within 0.8 ps; transmit skew 8.0 to 14.4 ps above (open) | `runs/chip_lane_check.rst`, run chip-lane-02 |

Run names refer to `runs/runs.csv` and the records beside it. The SRAMs have typical, abstract views
only, so every figure on a path through them, and the power and IR figures, are estimates. 1.0 figures
are those of its README (runs signoff-02 and release-01).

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

Closed:

- Specification (`doc/interface.rst`, `doc/plan.rst` with the size breakdown, the crossing FIFO depths
  and the derived outline) and the design review table with findings R1 to R27 (`doc/design_review.rst`;
  R18 to R27 are the 1.25 GHz grade's, and R19, R20 and R23 are covered).
- The whole RTL at full size with all ten macros, a reference model and the self-checking testbench of
  twelve runs, all passing at 941.2, 870 and 800 ps. Stress runs beside it: `make stress` (receive FIFOs at most 4 of
  the 12 derived entries and never full at 16), `make stress-tx` (transmit credit loop at 16 and 8
  entries, no underflow slot at nominal clocks, and failing cases at 4 entries and with the spare slot
  used up), `make tx-depth-trial`, `make window-sweeps` (every sweep of `test=window` and `test=lock`
  reaches both sides of its boundary at 16 and 8 transmit entries).
- Protocol models of the reorder buffer (`make model`) and the crossing handshake model from every
  start state at depths 16 and 8 (`make model-handshake`, `runs/handshake_model.rst`), outside CI.
- Constraints for `func` and `shift`, synthesis, derived floorplan, power grid, scan insertion and
  stitching (16 chains), placement, clock trees, spare cells, routing, the hold and design-rule round on
  extracted wires in both modes, fill and the GDS merge, all from `make route`.
- Own checks after the sign-off command in `make signoff`: floorplan, pin order and scan settings,
  reserved M7 tracks, SLVT share, clock trees, lane table and lane cells on the sign-off parasitics,
  four-state reset runs and the scan flush with the gated storage in the chains.
- Mutant survivors answered by tests or proofs, or listed (`runs/mutants.rst`).
- Speed survey at 800 ps and the stress runs and depth derivations at 800 ps (above).
- Hand-off views of release 1.1.1 in `views/`, compared with the built ones by sign-off, checked on every
  timed pin by `make handoff-check` with nine damaged views in `make handoff-check-cases`, and the
  integration notes (`doc/integration.rst`).

Open:

- Through the views the chip reads transmit pin skew 8.0 to 14.4 ps above the block's lane table (at most
  42.8 ps against the 100 ps budget), because a view has no common clock path on which to take the
  derates off. `make chip-lane-check` fails on those columns and stays listed; the receive columns agree
  within 0.8 ps (`runs/chip_lane_check.rst`).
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
- The router's timer reads the chip's constraint copies otherwise than sign-off's on the outputs: it takes an
  output delay's reference register as a capturing clock, and reads the MAC and scan outputs up to 38.4 ps
  worse (`make handoff-sdc-router`, tools notes). In sign-off's timer the copies give every port slack of
  the run (`make handoff-sdc-check`). In shift, a chip whose libraries pass no clock through a clock gate
  with its test enable held high leaves the MAC ports untimed (integration notes, section Clocks).
- The clock pins' pulse widths and periods in the views are the writer's and are not compared. The chip
  sessions of the Liberty check run in the router's timer only. The hand-off SPEF files for SS and FF hold
  one extraction, since the platform's rules have one model.
- The 1.25 GHz grade itself: findings R18, R21, R22 and R24 to R27 of the design review are open, and sign-off's
  gate-level runs, power and IR at 800 ps need the grade's netlist and constraints. The survey's figures
  are estimates at the clock tree and global route.
- `make stress-check-cases` fails at 800 ps: with 4 receive entries only one of its three cases still
  fills the FIFO, because the same stops in cycles are 15% shorter in time (`runs/stress_800.rst`). The
  stress testbenches run core_clk in whole picoseconds (0.942 ns at the default), so their 100 and 300 ppm
  offset cases move no edge, which the stress record of 1.1 did not say.
- The same-cycle sweep of `test=lock` counts every packet early on both sides of the strobe cycle, so it
  cannot show a classifier that pairs the new lock with the old symbol (finding R23). `make classify-check`
  does, on the downlink unit, and `make dl-stream-check` holds the downlink to the parent RTL cycle for
  cycle under dl_axis stalls. Neither runs in CI.
- The GDS merge reruns in a fresh checkout, because its rule goes by dates. A checksum rule like the other
  stages' made make rerun every layout stage over a released build folder, and was backed out.
- DRC runs on the windows that the sign-off command draws (157 of 784), and the SRAMs are abstracts in the
  GDS with typical timing views only.

## Use

Required tools: the installed sign-off command `signoff`, which is the project's sign-off, and the
synthesis, layout, simulation and equivalence tools named in `tools/README.rst`, with Verilator, OpenROAD,
KLayout and, for `make model`, Rumur. `make model-handshake` also needs Yosys and the oxidd package,
which make installs into `build/handshake`. The ASAP7 platform is read from `$FLOW_HOME` (default
`/opt/orfs/flow`).

```
make ci          # what CI runs: function checks, the testbench and window sweeps at three core periods,
                 # flow to placement, layout checks, early sign-off, equivalence
make synth       # build/syn/sennar_fhp.synth.v
make pnr         # build/pnr/detail_place.def
make route       # build/route/final.def and final.gds
make signoff     # route, the whole sign-off run (only SIGNOFF PASS passes), then the own checks
make handoff     # GDS, LEF, Liberty of func and shift, netlist, SPEF and SDC in build/handoff (after make route)
make handoff-check  # the abstract, and every timed pin of each Liberty view against the block
make handoff-check-cases  # damaged views that the hand-off checks must fail
make views       # copy the built views into views/ for a release commit
make chip-lane-check  # the lane table at a chip top through the views alone
make layout-compare LAYOUT_REFERENCE=DIR  # a rebuilt layout against a released one
make picture     # the routed layout picture
make sim         # the testbench in the simulator (SIM_PERIOD_NS=0.8 for another core period)
make sim-periods # the twelve runs at 941.2, 870 and 800 ps
make window-sweeps-periods  # the window sweeps at the same three periods
make speed-survey CORE_PERIOD_PS=800.0  # synthesis to global route at another core period, and its path families
make stress      # receive FIFO stress runs; make stress-tx for the transmit credit loop (STRESS_PERIOD_NS=0.8 for 800 ps)
make tx-depth-trial   # the testbench with 8 transmit FIFO entries
make window-sweeps    # both sides of each boundary of test=window and test=lock
make classify-check  # downlink classes decided around a strobe, against the reference model
make dl-stream-check # dl_axis stalls and back-pressure, every cycle against the parent RTL
make lane-cells-check # every pin of a lane on the same cells in the routed layout
make gls         # four-state reset runs and the scan flush
make model       # reorder protocol models
```

A release run is `make route`, `make handoff` and `make handoff-check`, then `signoff run
signoff/sennar_fhp.toml --release`: its faults time damaged views against the block timing that the
hand-off check leaves in `build/handoff/check`.

CI runs `.ci/run`, which calls `make ci`. Every stage reruns when the content of its inputs changes.
