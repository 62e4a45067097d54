# Sennar-FHP

Sennar-FHP is the O-RAN 7.2x fronthaul U-plane packetizer and reorder engine of a 4T4R radio-unit SoC.
Four receive lanes bring frequency-domain IQ from the low-PHY chiplet, and the uplink compresses each
resource block to 9-bit block floating point and sends eCPRI packets to the Ethernet MAC. The downlink
checks and classifies eCPRI packets from the MAC, keeps their PRBs in a reorder buffer of eight SRAMs,
and plays each symbol out at its strobe on four transmit lanes. It is one flat ASAP7 block,
`sennar_fhp`, at 1.0625 GHz, with ten SRAM macros.

![Routed layout: the reorder macro row at the south, frame buffers at the east, cells shaded by unit, pins on the die edges](runs/routed_layout.png)

**Release 1.0 is signed off.** Its layout is that of commit f80082c, which every later commit leaves
unchanged. The whole sign-off run signoff-02 from a clean checkout recorded `runs/signoff.csv`;
`make signoff` from another clean checkout then gave SIGNOFF PASS with every own check passing (run
signoff-03), and `signoff run --release` after `make handoff` gave SIGNOFF PASS on commit f75237c, tagged
v1.0 (run release-01). Records: `runs/signoff-02.rst` and `runs/signoff-03-release-01.rst`. The figures
below are signoff-02's, and both later runs matched them within the record check's 2%. The hand-off views
are built by `make handoff` after `make route` and are not committed.

## Targets and results

| Target | Limit | Measured | From |
|---|---|---|---|
| Setup and hold, func and shift, SS, TT and FF, extracted, 5% OCV | no negative slack; hold at least +5 ps for flat timing | setup +11.2 ps, hold +11.3 ps | run signoff-02, commit f80082c |
| Hold by path class (SRAM inputs, scan, lane stages, ports, registers) | at least +5 ps | at least +11.3 ps, from +2.4 ps in signoff-01 | `runs/route_hold_margin.rst` |
| DRC, LVS, routing, grid, clocks, electrical, constraints, exceptions | sign-off checks | pass (DRC on 169 of 841 windows) | run signoff-02 |
| Power on the workload | | 80.0 mW (estimate, abstract SRAMs) | run signoff-02 |
| Static IR drop | 3% a rail | 0.97% VDD, 1.21% VSS (estimate, abstract SRAMs) | run signoff-02 |
| Die area | at most 78,850 um2 | 78,849 um2 (280.8 um square, 51.9% starting utilization) | run signoff-02 |
| core_clk and tx_clk trees, every corner | skew 80 ps, insertion 350 ps | core_clk 23.1 ps and 325.8 ps at SS, tx_clk 35.0 ps and 182.0 ps | `runs/lane_table.rst`, signoff-02 parasitics |
| Transmit sub-tree and output stage | 300 ps at SS | 271.5 ps, worst lane | `runs/lane_table.rst` |
| Receive window, both edges, every lane, SS and FF | 260 ps stable either side | margin at least 155.1 ps | `runs/lane_table.rst`, signoff-02 parasitics |
| Transmit pin skew, both edges, every lane, SS and FF | within 100 ps of tx_fclk | at most 28.8 ps (margin 71.2 ps) | `runs/lane_table.rst`, signoff-02 parasitics |
| SLVT share | at most 32% of cells | 3.7% of routed cells | `make slvt-check`, layout of f80082c |
| Size | ceiling 100,000 cells | 72,541 cells at EPC = 2 | run signoff-02; breakdown in the plan |
| Uplink rate, four lanes streaming | at least 367 M elements/s | 469.4 | `FIGURE ul_msps`, run signoff-02 |
| Downlink burst rate | at least 1,340 M elements/s | 1,866.2 | `FIGURE dl_msps`, run signoff-02 |
| Playout latency | at most 7 core cycles | 6 | `FIGURE playout_latency_cycles`, run signoff-02 |
| Coverage | 90% of lines and branches | 99.8% and 99.1% | run signoff-02 |
| Mutants caught | 26 of 30, and 14 of 20 in control | 29 of 30 and 19 of 20 | run signoff-02, `runs/mutants.rst` |
| Gate-level runs, equivalence, RTL match, crossings | sign-off checks | pass | run signoff-02 |
| Hand-off views against the layout | LEF matches, Liberty within 1 ps | pass, worst arc 0.59 ps | `make handoff-check`, `runs/handoff_views.rst` |

Run names refer to `runs/runs.csv` and the records beside it. The SRAMs have typical, abstract views
only, so every figure on a path through them, and the power and IR figures, are estimates.

## RTL

The RTL was frozen at commit 32c8623. One change followed, in commit c6e387f, for a failing test: a
long `ul_axis_tready` stall followed by packets read back to back from both frame-buffer macros
overran a receive FIFO and lost an element. A stream with a full write FIFO now takes its macro from
the reader for a cycle. `make stress` holds the receive FIFOs to the 12 entries that the plan derives
(section Crossing FIFO depths) and fails on the frame buffer before the change.

## What is closed and what is open

Closed:

- Specification (`doc/interface.rst`, `doc/plan.rst` with the size breakdown and the crossing FIFO
  depths derived from rates and latency) and the design review table (`doc/design_review.rst`).
- Protocol models of the reorder buffer (`make model`, outside CI).
- A search of the whole state graph of one crossing FIFO pair, built from a gate netlist of the RTL
  (`make model-handshake`, outside CI): from every start state both sides are up with zero pointers
  within 22 rounds (44.8 ns) of the last release, at depths 16 and 32, and no power-up state reaches a
  pointer safety failure (`runs/handshake_model.rst`). Seven planted faults are reported
  (`make model-handshake-faults`).
- The whole RTL at full size, with all ten macros, a reference model, and a self-checking testbench of
  twelve runs that all pass (about 7 s together), with the receive FIFO stress runs beside it.
- Constraints for `func` and `shift`, synthesis, floorplan on a fixed outline, power grid, scan insertion
  and stitching (16 chains), placement, clock trees, spare cells, routing, a hold and design-rule round on
  extracted wires in both modes, fill and the GDS merge, all from `make route`.
- Hand-off views from `make handoff` with their checks (`runs/handoff_views.rst`), and the integration
  notes (`doc/integration.rst`).
- Own checks, run by `make signoff` after the sign-off command: reserved M7 tracks, floorplan and scan
  settings, SLVT share, clock trees, the lane table on the sign-off parasitics, four-state reset runs and
  the scan flush on the placed netlist.

Open:

- Two mutants survive and no test can show them: the clear value of an underflow crossing's toggle,
  which acts only while the destination link is down, and the first stage of a receive reset
  synchroniser, which moves the release by one lane clock cycle that the specification does not fix
  (`runs/mutants.rst`). The playout's tag-valid reset mutant is proved to change no output.
- `TX_UNDERFLOW` loses counts while core_clk is stopped or slower than one lane slot (16.28 ns), because
  the underflow pulses cross as a toggle. The specification does not say what the counter does then.
- A gate-level run whose flops all start unknown, with the transmit and receive clocks started late,
  stays unknown in the crossing handshake. The handshake model recovers from every start state
  (`runs/handshake_model.rst`), so we take this as four-state pessimism. The model leaves out glitches,
  settling time, the data and traffic during recovery.
- Two crossings are listed with a reason and not verified by the sign-off command: the static
  `PRBS_PER_SYMBOL` into the receive lanes, and the reset ports beyond their synchronisers.
- The constraints that `make handoff` copies for the chip count the port budgets from a register that
  arrives up to 18 ps earlier than sign-off's mean clock arrival at SS (`doc/integration.rst`, section
  Clocks). The Liberty views are functional only, and their check compares them with the layout tool's
  own timing, not sign-off's. The hand-off SPEF files for SS and FF hold one extraction, since the
  platform's rules have one model.
- Area to recover after the release: both crossing FIFO kinds are twice as deep as the plan derives
  (receive 16 of 32, transmit 8 of 16), about 4,300 flops in all.
- DRC runs on 169 of the 841 windows that the sign-off command draws, and the SRAMs are abstracts in the
  GDS with typical timing views only.

## Use

Required tools: the installed sign-off command `signoff`, which is the project's sign-off, and the
synthesis, layout, simulation and equivalence tools named in `tools/README.rst`, with Verilator, OpenROAD,
KLayout and, for `make model`, Rumur. `make model-handshake` also needs Yosys and the oxidd package,
which make installs into `build/handshake`. The ASAP7 platform is read from `$FLOW_HOME` (default
`/opt/orfs/flow`).

```
make ci          # what CI runs: function checks, flow to placement, layout checks, early sign-off, equivalence
make synth       # build/syn/sennar_fhp.synth.v
make pnr         # build/pnr/detail_place.def
make route       # build/route/final.def and final.gds
make signoff     # route, the whole sign-off run (only SIGNOFF PASS passes), then the own checks
make handoff     # GDS, LEF, Liberty at SS/TT/FF, netlist, SPEF and SDC in build/handoff (after make route)
make handoff-check  # the abstract and the Liberty views against the routed layout
make picture     # the routed layout picture
make sim         # the testbench in the simulator
make stress      # receive FIFO stress runs
make gls         # four-state reset runs and the scan flush
make model       # reorder protocol models
```

CI runs `.ci/run`, which calls `make ci`. Every stage reruns when the content of its inputs changes.
