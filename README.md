# Sennar-FHP

Sennar-FHP is the O-RAN 7.2x fronthaul U-plane packetizer and reorder engine of a 4T4R radio-unit SoC.
Four receive lanes bring frequency-domain IQ from the low-PHY chiplet, and the uplink compresses each
resource block to 9-bit block floating point and sends eCPRI packets to the Ethernet MAC. The downlink
checks and classifies eCPRI packets from the MAC, keeps their PRBs in a reorder buffer of eight SRAMs,
and plays each symbol out at its strobe on four transmit lanes. It is one flat ASAP7 block,
`sennar_fhp`, at 1.0625 GHz, with ten SRAM macros.

![Placed layout, density view: the reorder macro row at the south, frame buffers at the east](runs/placed_layout.png)

**The block is not signed off.** It has been synthesized and placed at full size with its scan chains.
Clock trees, routing and the whole sign-off run are open (see below).

## Targets and results

| Target | Limit | Measured | From |
|---|---|---|---|
| core_clk setup at SS after placement, scan, OCV and uncertainty in | WNS at least -47 ps | +113.6 ps | run pnr-06, commit f4e472d |
| Size | about 50,000 cells, ceiling 100,000 | 72,345 cells at EPC = 2 | synthesis at commit f4e472d |
| SLVT share | at most 32% of cells | 2.8% of placed cells | run pnr-06 |
| Uplink rate, four lanes streaming | at least 367 M elements/s | 469.4 | `FIGURE ul_msps`, bench at commit 8c6a22b |
| Downlink burst rate | at least 1,340 M elements/s | 1,866.2 | `FIGURE dl_msps`, bench at commit 8c6a22b |
| Playout latency | at most 7 core cycles | 6 | `FIGURE playout_latency_cycles`, bench at commit 8c6a22b |
| Mutants caught | 26 of 30 and 14 of 20 in control | 26 of 30 (86.7%), 16 of 20 (80%) | sign-off mutants at commit 8c6a22b |
| Equivalence, synthesized and placed netlists against the RTL | proved | proved | `make eqcheck`, `make eqcheck-placed` |
| Setup and hold at SS and FF from extracted parasitics, both modes | no negative slack | not measured | open |
| core_clk and tx_clk trees | skew 80 ps, insertion 350 ps | not measured | open |
| Receive window and transmit pin skew, every lane, SS and FF | per the lane budgets | not measured | open |
| Static IR drop | 3% a rail | not measured in sign-off | open |
| DRC and LVS | clean | not run | open |

Run names refer to `runs/runs.csv` and the records beside it.

## What is closed and what is open

Closed:

- Specification (`doc/interface.rst`, `doc/plan.rst`) and the design review table (`doc/design_review.rst`).
- Protocol models of the reorder buffer (`make model`, outside CI), whose findings are in the RTL.
- The whole RTL at full size, with all ten macros, and a reference model with a self-checking testbench
  of eleven runs that all pass.
- Constraints for the `func` and `shift` modes, synthesis, floorplan, power grid, scan insertion and
  stitching (16 chains), placement. Placed core_clk timing meets its target.
- The early sign-off run on the placed design passes lock, placement, sdc, constrained and exceptions.
- Own checks: reserved M7 tracks, floorplan and scan settings, SLVT share, four-state reset runs and the
  scan flush on the placed netlist (`make gls`).

Open:

- Clock trees, routing, GDS and the whole sign-off run in both modes.
- The per-lane hand-off table, the hand-off views, and the transmit pins, which can only be timed once
  the tree is built (they read -204.8 ps before it).
- Coverage is not yet measured. Four mutants in all and four in control logic survive and need better tests.
- A gate-level run whose flops all start unknown, with the transmit and receive clocks started late,
  stays unknown in the crossing handshake. From random start states it recovers, so this is taken as
  four-state pessimism, but it is listed.

Items that fail in sign-off stand in `signoff/pending`.

## Use

Required tools: the installed sign-off command `signoff`, the synthesis, layout, simulation and
equivalence tools named in `tools/README.rst`, Verilator, OpenROAD, KLayout and, for `make model`, Rumur.
The ASAP7 platform is read from `$FLOW_HOME` (default `/opt/orfs/flow`).

```
make ci          # what CI runs: function checks, flow to placement, layout checks, early sign-off, equivalence
make synth       # build/syn/sennar_fhp.synth.v
make pnr         # build/pnr/detail_place.def
make sim         # the testbench in the simulator
make gls         # four-state reset runs and the scan flush
make model       # reorder protocol models
make signoff     # the whole sign-off run
```

CI runs `.ci/run`, which calls `make ci`. Every stage reruns when the content of its inputs changes.
