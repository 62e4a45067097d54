run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,notes
pnr-01,work tree before 30f2250,detail_place,-136.7,-4431.5,,,,42190,,reorder macros R0/MY with read pins at the foot; transmit FIFOs and playout drawn into the channels; worst path a tx FIFO read crossing
pnr-02,work tree before 30f2250,detail_place,-103.7,-2653.7,,,,42078,,reorder macros flipped; worst core_clk path parser read pointer to reorder request register -94.1 ps; -103.7 on transmit pins before the tree
pnr-03,work tree before 30f2250,detail_place,99.6,-1850.2,,,,41988,,channel feet closed; figure is core_clk; transmit pins -102.8 before the tree with repair buffers in the output stage
pnr-04,30f2250,detail_place,46.1,-3094.1,,0,,41268,76858,lane pin stages fixed and kept from repair; WNS without the transmit pins (-184.3 before the tree); global route overflow 0 after 10 rounds
pnr-05,88091c4,detail_place,124.8,,,,,41264,76861,scan_en and test_mode buffered at their ports; WNS without the transmit pins (-227.6 before the tree)
pnr-06,f4e472d,detail_place,113.6,,,,,41318,77140,EPC 2 netlist of 72345 cells; WNS is core_clk at SS with scan flops and OCV; transmit pins -204.8 before the tree; SLVT 2.8% of cells
route-01,f0864b6,final,11.6,0.0,-0.5,0,0,41700,81506,"EPC 4; floorplan copy with flipped reorder macros raised 32 nm and 0.5 um between pairs; sign-off timing: hold FF -0.48 ps at an SRAM input and 5 scan_out ports without a buffer; GR 6 edges over adjusted capacity with free tracks"
route-02,work tree before 199147c,final,7.8,0.0,1.5,0,0,41719,81460,"EPC 4; 20 ps SRAM hold margin and output port buffers; sign-off slack and electrical pass"
route-03,cc4f12b,final,11.1,0.0,3.6,0,0,41802,82124,"EPC 2; same floorplan copy; one ECO round after detailed route; sign-off slack, electrical, routing, drc and lvs pass; placement, grid, macros, power 80.8 mW and IR 1.07% pass on a build of the same inputs; GR 24 edges over adjusted capacity with free tracks"
signoff-01,ad3e225,final,10.9,0.0,2.4,0,0,41202,72452,"whole sign-off run from a clean checkout, both modes; 28 groups pass, record fails (no runs/signoff.csv yet); power 80.2 mW, IR 1.16% VSS; drc on 169 of 841 windows"
route-04,1b55663,final,10.9,0.0,2.4,0,0,,,"fixed 276.48 um core, same layout as signoff-01; sign-off --only slack for the hold table by class: scan_in port 2.7 ps and SRAM input 4.9 ps at FF, receive pins in shift 2.4 ps at TT"
route-05,1751b20,final,10.9,0.0,2.7,0,0,,,"85 spare groups and a functional-only hold round at 10 ps on extracted wires; sign-off slack: shift-mode receive pins still short; electrical failed on an INVx1 of the scan enable tree (325 ps slew at SS, limit 320); structure failed on the spare flops' floating clock pins"
signoff-02,f80082c,final,11.2,0.0,11.3,0,0,41525,72541,"whole run from a clean checkout with --record; 28 groups pass, record failed only on its stale pending row; hold round in both modes, spares, frame-buffer fix c6e387f; power 80.0 mW, IR 1.21% VSS; drc on 169 of 841 windows"
signoff-03,48b6a58,final,11.2,0.0,11.3,0,0,41525,72541,"make signoff from a clean checkout, layout of f80082c: SIGNOFF PASS, 29 groups, record within 2%; own checks pass (floorplan and scan, reserved tracks, SLVT 3.7%, clock trees, lane table on the run's parasitics, four-state reset and scan flush)"
release-01,f75237c,final,11.2,0.0,11.3,0,0,41525,72541,"signoff run --release from a clean checkout after make route and make handoff: SIGNOFF PASS, 29 groups; release 1.0"
route-06,5339fd5,final,10.8,0.0,13.0,0,,,51196,"release 1.1 netlist: receive FIFOs 16 entries, storage of both FIFO kinds gated; derived core 270.0 um; own extraction; core_clk insertion 321.2 ps at SS (runs/clock_gating_trial.rst)"
route-07,5339fd5 with TX_FIFO_GATED = 0,final,11.2,0.0,10.7,0,,,60778,"gating trial: transmit storage with hold multiplexers, derived core 272.16 um, 4 threads; core_clk insertion 336.7 ps at SS (runs/clock_gating_trial.rst)"
tx-depth-01,77245bd,bench,,,,,,,,"twelve testbench runs at 16 and 8 transmit entries: test=tx_underflow fails at 8 (packets of the symbol after next classified early); pass end 138 core cycles later at 8 (runs/tx_depth_trial.rst)"
stress-01,77245bd,bench,,,,,,,,"receive stress 17 cases, worst 4 of 12 entries, never full; transmit credit loop 16 cases at 16 and 8 entries, no underflow slot, worst fill 11 and 3 (runs/stress_1_1.rst)"
mutants-01,eca766b,bench,,,,,,,,"answers for the seven survivors of the 1.1 mutant draw: 11 killed by stress cases, 2, 16, 103, 106, 109 proved to change no output, 19 listed as timing only (runs/mutants.rst)"
mutants-02,8e2f10d,bench,,,,,,,,"signoff run --only mutants after the storage became packed: 27 of 30 and 19 of 20; survivors 12 (killed by the credit stress cases), 16 (proved), 19 (timing only), 110 (listed) (runs/mutants.rst)"
signoff-04,5339fd5,final,11.1,0.0,10.9,0,0,39511,51186,"whole run with --record from a clean checkout: every group passed but rtl, which stopped on the FIFO storage read as a memory with a write port on each gated clock; fixed by the packed storage of 8e2f10d (runs/signoff-05.rst)"
signoff-05,625a2a4,final,10.9,0.0,11.0,0,0,39562,51186,"release 1.1 layout (gated FIFO storage, receive FIFOs at 16, derived 270.0 um core, pin order of 1.0): whole run from a clean checkout with --record, SIGNOFF PASS, 28 groups; power 69.5 mW, IR 1.09% VSS; core_clk 335.8 ps insertion at SS; drc on 157 of 784 windows"
signoff-06,b4e2455,final,10.9,0.0,11.0,0,0,39562,51186,"make signoff from a clean checkout, layout of 625a2a4: SIGNOFF PASS, 29 groups, record within 2%; own checks pass (floorplan and pin order, reserved tracks, SLVT 5.3%, clock trees, lane table, lane cells, four-state reset runs and scan flush)"
release-02,b4e2455,final,10.9,0.0,11.0,0,0,39562,51186,"signoff run --release from a clean checkout after make route and make handoff: SIGNOFF PASS, 29 groups; release 1.1, tagged v1.1 where tags are kept"
handoff-02,2be670e,handoff,,,,,,,,"release 1.1.1 views on the layout of 625a2a4: data pins' tables from the block's timing with sign-off's driver, shift views, via resistance in the extraction, joint inputs off; Liberty check on every timed pin 0.69 ps worst (1,456 arcs func, 1,480 shift), block within 0.23 ps of sign-off's timer; writer's views 13.25 ps worst; 9 damaged views fail (runs/handoff_views.rst)"
chip-lane-02,6c6ae1e,handoff,,,,,,,,"lane table at a chip top through the 1.1.1 views: receive within 0.8 ps of runs/lane_table.rst, transmit skew 8.0 to 14.4 ps above it (no reconvergence credit in a view); check fails and is listed (runs/chip_lane_check.rst)"
layout-compare-01,4c336bc,final,,,,,,,,"make layout-compare of the route of a clean checkout against that of 625a2a4 (run signoff-05): final.def identical, final.gds equal record by record apart from the dates of 227 BGNLIB and BGNSTR records"
signoff-07,4c336bc,final,10.9,0.0,11.0,0,0,39562,51186,"make signoff from a clean checkout with the views first: SIGNOFF PASS, 30 groups with rebuilt; own checks and hand-off checks pass; reference registers equal those of signoff-05; 131 min beside other runs"
sdc-check-01,551bb2e,handoff,,,,,,,,"make handoff-sdc-check: the chip's constraint copies in sign-off's timer with the 1.1.1 hand-off parasitics against sign-off run signoff-05, 1656 port slacks of MAC, symbol-time and scan ports at SS and FF in both modes, all equal (0.000 ps); in the router's timer up to 38.4 ps worse on outputs (runs/handoff_constraints.rst)"
signoff-08,551bb2e,final,10.9,0.0,11.0,0,0,39562,51186,"make signoff from a clean checkout, layout and views first: SIGNOFF PASS, 30 groups with rebuilt (12 views); own checks, hand-off checks (every timed pin, 9 damaged views, sign-off's timer within 0.23 ps) and the reference registers pass; layout equal to 625a2a4's apart from GDS dates (runs/signoff-08-release-04.rst)"
release-03,551bb2e,final,10.9,0.0,11.0,0,0,39562,51186,"signoff run --release after make route and make handoff: SIGNOFF FAIL on faults, 4 of 9, because the checkout held no block timing of the Liberty check, so the five Liberty faults failed on the clean copy too"
release-04,551bb2e,final,10.9,0.0,11.0,0,0,39562,51186,"signoff run --release in the same checkout after the Liberty check's block timing: SIGNOFF PASS, 31 groups, rebuilt 12 of 12, faults 9 of 9; release 1.1.1, tagged v1.1.1 where tags are kept"
survey-941,cca4580,global_route,10.3,0.0,8.6,0,,39472,51186,"make speed-survey CORE_PERIOD_PS=941.2: the released scripts and constraints in build/survey/941.2, netlist, placed DEF and every stage checksum equal to the 551bb2e build; core_clk worst setup 112.2 ps after the tree and 97.5 ps after global route at SS, hold 6.0 ps at FF; WNS is the lane 3 transmit window (record: Speed survey of release 1.1.1 at core_clk 800 ps)"
survey-800,cca4580,global_route,10.7,0.0,5.6,5,,39504,51103,"make speed-survey CORE_PERIOD_PS=800.0 with scan ports at 280 ps: cell area 8,607.3 um2 against the 9,028.6 um2 ceiling of the 270.0 um core, core unchanged; core_clk worst setup -0.3 ps after the tree (reorder request to SRAM) and +35.7 ps after global route (ul_axis_tready), no hold miss at FF; GR 5 edges over adjusted capacity with free tracks (record: Speed survey of release 1.1.1 at core_clk 800 ps)"
stress-02,d385da0,bench,,,,,,,,"stress targets with core_clk from +period_ns at the default 0.9412 ns: every stress-01 log and margin reproduced; receive worst 4 of 12 entries, never full; transmit worst fill 11 and 3, margins 174 and 36 cycles (record: Stress runs at a core_clk of 800 ps)"
stress-03,d385da0,bench,,,,,,,,"stress targets at STRESS_PERIOD_NS=0.8 STRESS_LIMIT=11: receive worst 4 of 11 entries, never full; transmit worst fill 11 and 3, margins 207 and 44 cycles; make stress-check-cases fails, only step_2 fills 4 entries (record: Stress runs at a core_clk of 800 ps)"
tx-depth-02,624f74d,bench,,,,,,,,"make tx-depth-trial at SIM_PERIOD_NS=0.8: 12 of 12 runs pass at 16 transmit entries, test=tx_underflow fails at 8 as at 941.2 ps; full pass ends 251.0 to 251.5 ns before the last pair at 16 (record: Stress runs at a core_clk of 800 ps)"
function-941,415435e,bench,,,,,,,,"signoff run --only lock,design,bench,coverage,mutants with the design file at 941.2 ps: pass; coverage 99.825% lines, 99.071% branches, mutants 27 of 30 and 19 of 20, survivors 12 16 19 110 as in 1.1.1 (record: Testbench at the run's core_clk period)"
function-800,415435e,bench,,,,,,,,"the same groups on a scratch copy whose design file gives core_clk 0.8 ns: pass, runs applied 0.8 ns; coverage and mutants as at 941.2 ps; ul_msps 469.6, dl_msps 2195.1 (record: Testbench at the run's core_clk period)"
sim-periods-01,b3c1768,bench,,,,,,,,"make sim-periods: twelve of twelve runs pass at 941.2, 870 and 800 ps, 15.0, 13.5 and 13.1 s; 941.2 ps logs equal the 1.1.1 testbench's apart from the period line (record: Testbench at the run's core_clk period)"
window-periods-01,80b3b6e,bench,,,,,,,,"make window-sweeps-periods: all four sweeps cross their boundaries at 941.2, 870 and 800 ps; lock release boundary 15/16 cycles at 941.2 and 870, 14/15 at 800 (record: Testbench at the run's core_clk period)"
dl-classify-01,5c288bc,bench,,,,,,,,"make classify-check: 315 cases pass at 800 and 941.2 ps, 105 of them decided in the strobe cycle; make classify-check-cases fails lag_all (31 classes wrong) and lag_wrap (2) at both periods, all in the strobe cycle (record: Downlink MAC port, size check and classifier at core_clk 800 ps)"
dl-stream-01,5c288bc,bench,,,,,,,,"make dl-stream-check: 940 packets, 13,973 beats and 1,905 PRB records checked under held, toggled, random and stalled tvalid, 73,618 cycles of outputs and dl_axis_tready equal to 1a273dc; make dl-stream-check-cases fails end_ungated (records) and ready_lowered (from cycle 291) (record: Downlink MAC port, size check and classifier at core_clk 800 ps)"
sim-periods-02,5c288bc,bench,,,,,,,,"make sim-periods SIM_PERIODS=""0.9412 0.8"": 24 of 24 pass, ul_msps 469.4 and 469.6, dl_msps 1866.2 and 2195.1; make sim at 800 ps logs equal to 1a273dc (record: Downlink MAC port, size check and classifier at core_clk 800 ps)"
window-periods-02,5c288bc,bench,,,,,,,,"make window-sweeps-periods WINDOW_PERIODS=""0.9412 0.8"": all four sweeps cross at both periods, every probe line equal to 1a273dc (record: Downlink MAC port, size check and classifier at core_clk 800 ps)"
function-dl,5c288bc,bench,,,,,,,,"signoff run --only lock,design,bench,coverage,mutants: pass; coverage 99.828% lines, 99.077% branches, mutants 27 of 30 and 19 of 20, survivors 12 16 19 110 (record: Downlink MAC port, size check and classifier at core_clk 800 ps)"
synth-dl,5c288bc,synth,,,,,,8668.962,51584,"make synth at 800 ps: 17,660 registers, 359.7 um2 below the 270 um core ceiling; 1a273dc 8,607.347 um2 in the same flow (record: Downlink MAC port, size check and classifier at core_clk 800 ps)"
dl-survey-800,5c288bc,global_route,22.1,,8.3,,,8668.962,51584,"make speed-survey CORE_PERIOD_PS=800.0 PNR_THREADS=4: 3.4 ps setup after the tree, 22.1 after global route, both on ul_axis_tready -> framebuf; dl_axis_tvalid -> parser 93.2 and 87.0, parser -> classifier 150.0 and 126.7, classifier -> classifier 73.2 and 74.8; 1a273dc at four threads reproduces survey-800 (record: Downlink MAC port, size check and classifier at core_clk 800 ps)"
