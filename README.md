# Sennar-FHP

Sennar-FHP is the O-RAN 7.2x fronthaul U-plane packetizer and reorder engine of a 4T4R radio-unit SoC.
Four receive lanes bring frequency-domain IQ from the low-PHY chiplet, and the uplink compresses each
resource block to 9-bit block floating point and sends eCPRI packets to the Ethernet MAC. The downlink
checks and classifies eCPRI packets from the MAC, keeps their PRBs in a reorder buffer of eight SRAMs,
and plays each symbol out at its strobe on four transmit lanes. It is one flat ASAP7 block,
`sennar_fhp`, at 1.0625 GHz, with ten SRAM macros.

![Routed layout, signal metals M2 to M5: the reorder macro row at the south, frame buffers at the east](runs/routed_layout.png)

**The block is not signed off.** The whole sign-off run of commit ad3e225 (run signoff-01, recorded in
`runs/signoff-01.rst`) passed 28 groups in both modes and failed only the record check, because no
`runs/signoff.csv` has been written yet. That row stands in `signoff/pending`, so the verdict is SIGNOFF
OPEN. The hand-off views are not built yet.

## Targets and results

| Target | Limit | Measured | From |
|---|---|---|---|
| Setup and hold, func and shift, SS, TT and FF, extracted, 5% OCV | no negative slack | +10.9 ps setup, +2.4 ps hold | run signoff-01, commit ad3e225 |
| DRC, routing, clocks, constraints, exceptions | sign-off checks | pass (DRC on 169 of 841 windows) | run signoff-01 |
| Power on the workload | | 80.2 mW (estimate, abstract SRAMs) | run signoff-01 |
| core_clk setup at SS after placement, before the tree | WNS at least -47 ps | +113.6 ps | run pnr-06, commit f4e472d |
| core_clk and tx_clk trees, every corner | skew 80 ps, insertion 350 ps | core_clk 26.7 ps and 304.9 ps at SS, tx_clk 29.3 ps and 164.0 ps | `make clock-check`, run signoff-01 layout |
| Transmit sub-tree and output stage | 300 ps at SS | 257.4 ps, worst lane | `make clock-check` |
| Receive window, both edges, every lane | 260 ps stable either side | setup slack at least 208.7 ps, hold slack at least 138.2 ps | `runs/lane_table.rst` |
| Transmit pin skew, every lane | within 100 ps of tx_fclk | at most 29.7 ps at SS, 15.9 ps at FF | `runs/lane_table.rst` |
| Static IR drop | 3% a rail | 0.99% VDD, 1.16% VSS (estimate, abstract SRAMs) | run signoff-01 |
| SLVT share | at most 32% of cells | 2.8% of placed cells | run pnr-06 |
| Size | about 50,000 cells, ceiling 100,000 | 72,462 cells at EPC = 2 | synthesis at commit ad3e225 |
| Uplink rate, four lanes streaming | at least 367 M elements/s | 469.4 | `FIGURE ul_msps`, run signoff-01 |
| Downlink burst rate | at least 1,340 M elements/s | 1,866.2 | `FIGURE dl_msps`, run signoff-01 |
| Playout latency | at most 7 core cycles | 6 | `FIGURE playout_latency_cycles`, run signoff-01 |
| Coverage, gate-level runs, equivalence, crossings, LVS | sign-off checks | pass | run signoff-01 |
| Mutants caught | 26 of 30, and 14 of 20 in control | 26 of 30 and 16 of 20 | run signoff-01 |

Run names refer to `runs/runs.csv` and the records beside it. The SRAMs have typical, abstract views
only, so every figure on a path through them, and the power and IR figures, are estimates.

## RTL freeze

The RTL is frozen at commit 32c8623, with line and branch coverage passing in run signoff-01. Every later
change to `rtl/` names the report, review finding or failing test that calls for it.

## What is closed and what is open

Closed:

- Specification (`doc/interface.rst`, `doc/plan.rst`) and the design review table (`doc/design_review.rst`).
- Protocol models of the reorder buffer (`make model`, outside CI), whose findings are in the RTL and whose
  counterexamples are checks in the testbench.
- The whole RTL at full size, with all ten macros, a reference model, and a self-checking testbench of eleven
  runs that all pass (about 7 s together).
- Constraints for `func` and `shift`, synthesis, floorplan, power grid, scan insertion and stitching
  (16 chains), placement, clock trees, routing and the GDS merge, all from `make route`.
- Own checks: reserved M7 tracks, floorplan and scan settings, SLVT share, clock trees, the lane table,
  four-state reset runs and the scan flush on the placed netlist (`make gls`).

Open:

- The record check of sign-off, until a whole run is made with `--record` and `runs/signoff.csv` is committed.
- The hand-off views (block LEF and Liberty per corner, and a `make` target that writes GDS, LEF, Liberty,
  netlist, SPEF and SDC together).
- Two mutants in all and five in control logic survive. Most sit in the transmit underflow path, which no
  test can reach from the ports, and in synchroniser stages. One, in the playout's tag-valid reset, has no
  better test yet.
- A gate-level run whose flops all start unknown, with the transmit and receive clocks started late,
  stays unknown in the crossing handshake. From random start states it recovers, so we take it as
  four-state pessimism, but it is listed.
- Two crossings are listed with a reason and not verified by the sign-off command: the static
  `PRBS_PER_SYMBOL` into the receive lanes, and the reset ports beyond their synchronisers.
- The size is 72,462 cells against the planned 50,000. EPC moves it by only 2%, because most of the
  flops are in the eight crossing FIFOs.

## Use

Required tools: the installed sign-off command `signoff`, which is the project's sign-off, and the
synthesis, layout, simulation and equivalence tools named in `tools/README.rst`, with Verilator, OpenROAD,
KLayout and, for `make model`, Rumur. The ASAP7 platform is read from `$FLOW_HOME` (default
`/opt/orfs/flow`).

```
make ci          # what CI runs: function checks, flow to placement, layout checks, early sign-off, equivalence
make synth       # build/syn/sennar_fhp.synth.v
make pnr         # build/pnr/detail_place.def
make route       # build/route/final.def and final.gds
make signoff     # the whole sign-off run on the routed layout, then the own checks
make sim         # the testbench in the simulator
make gls         # four-state reset runs and the scan flush
make model       # reorder protocol models
```

CI runs `.ci/run`, which calls `make ci`. Every stage reruns when the content of its inputs changes.
