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
stress-04,1a19d7f,bench,,,,,,,,"stress targets at 0.8 ns after the offsets moved to 1 ps steps: receive 20 of 20 at 16 entries, worst 4 of 12, never full; check cases step_2_stall, step_2_toggle, step_2_early full for 104, 108, 42 lane cycles at 4 entries; transmit 16 of 16 at 16 and 8, worst fill 11 and 3; ppm cases drift as named to 0.01 ppm (record: Stress runs at a core_clk of 800 ps)"
stress-05,1a19d7f,bench,,,,,,,,"the same targets at STRESS_PERIOD_NS=0.9412: receive 20 of 20, worst 4 of 12, never full; check cases full for 801, 816, 801 lane cycles; transmit 16 of 16 at 16 and 8, worst fill 10 and 2 (jitter_600), 11 and 3 elsewhere (record: Stress runs at a core_clk of 800 ps)"
stress-06,1a19d7f,bench,,,,,,,,"drift name check on bad inputs at 0.8 ns: ppm_core_slow_100 with +core_ppm=0 fails on the name; the 1a273dc bench fails all five ppm cases at both depths with no drift reported, and its other logs equal the new ones without the drift lines (record: Stress runs at a core_clk of 800 ps)"
stress-sweep-01,1a19d7f,bench,,,,,,,,"tests/stress/sweep.py at 0.8 ns and 4 receive entries: 240 drawn cases, 9 fill 4 entries, all 2-PRB packets with lanes in step, and all 9 also fill at 0.9412 ns; none with 17 or 1-PRB packets or spread phases (record: Stress runs at a core_clk of 800 ps)"
power-periods-01,9e83363,power,,,,,,,,"make power-periods POWER_SIGNOFF=build/signoff/base800 on the trial layout (final.def d0cd3189c252), TT, workload seed 1 gate-level on the routed netlist: 69.84 mW at 941.2 ps with the clock network 4.54 mW (6.5%), 76.39 mW at 800 ps with 5.10 mW (6.7%) over the measured window; the whole run at 800 ps 76.17 mW against sign-off's 76.20 mW; macros include 27.0 mW of macro_mw; the table refuses a report without its Clock line (record: Power at 941.2 and 800 ps on the trial layout)"
route-800-01,1a273dc,final,2.5,,13.5,0,,,,"make route with the 1.1.1 RTL and core_clk at 800 ps, flow extraction: worst ul_axis_tready to ul_axis_stream[0] +2.5 ps, then the transmit pin window +10.8; clock tree stage -0.3 ps (reorder request to SRAM), global route +10.7 (record: Release 1.2)"
signoff-base800,1a273dc,signoff,11.3,,12.8,,,,,"signoff run --only sdc,constrained,exceptions,corners,parasitics,slack,clocks,electrical,power,ir on route-800-01: all ten groups pass; setup +11.3 ps (transmit pin window), hold +12.8; core_clk worst ul_axis_tready +20.6, dl_axis_tvalid +28.3, classifier +62.7; power 76.2 mW; own clock check on its parasitics: core_clk 344.3 ps insertion and 27.0 skew at SS (record: Release 1.2)"
cts-trial-base,9396a35,global_route,10.7,,5.6,,,,,"clock tree trial baseline: the main build's tree and global route databases (record: core_clk tree trial at 800 ps)"
cts-trial-final,9396a35,final,-1.0,,13.0,,,,,"trunk tree with a downlink tap and an SRAM branch: global route setup +10.7, hold +5.4; routed -1.0 ps on dl_axis_tvalid to parser; clock check 302.5 ps insertion, 17.6 skew at SS (record: core_clk tree trial at 800 ps)"
cts-trial-5,9396a35,final,6.1,,13.8,,,,,"cts-trial-final with the tree stage's setup repair at a 30 ps margin: global route setup +10.5, hold +5.3; routed +6.1 ps; clock check 303.2 ps insertion, 19.0 skew at SS (record: core_clk tree trial at 800 ps)"
ul-stream-01,25935d0,bench,,,,,,,,"make ul-stream-check: 9 of 9 cases pass on the frame buffers of 6fbfbc4 and 1a273dc with equal port traces in every cycle, tready high, toggling, random and in stalls of up to 872 cycles (142 begun on a last beat); make ul-stream-check-cases: a front read at the registered head and an issue check without the popped entry each fail all nine cases (record: Registered ul_axis pop in the frame buffer)"
sim-periods-02,25935d0,bench,,,,,,,,"make sim-periods SIM_PERIODS=""0.9412 0.8"": 24 of 24 runs pass on the registered ul_axis pop (record: Registered ul_axis pop in the frame buffer)"
function-ul,6fbfbc4,bench,,,,,,,,"signoff run --only lock,design,bench,coverage,mutants -j 4: pass; coverage 99.825% lines, 99.067% branches (531 of 536, the five uncovered as before); mutants 27 of 30 and 19 of 20, survivors 12 16 19 110 (record: Registered ul_axis pop in the frame buffer)"
tready-netlist-01,6fbfbc4,synth,,,,,,8624,52093,"the router's timer on the synthesized netlists, ideal clocks, no wires, 380 ps input delay: worst path from ul_axis_tready 24.0 ps at output_count[2] on 1a273dc, 68.9 ps at ul_axis_tdata on 6fbfbc4; 85 and 81 endpoints (record: Registered ul_axis pop in the frame buffer)"
survey-ul-800,6fbfbc4,global_route,11.0,0.0,7.0,1,,39523,52093,"make speed-survey CORE_PERIOD_PS=800.0 with 4 threads: cell area 8,623.6 um2 against the 9,028.6 um2 ceiling; port ul_axis_tready -> framebuf 14.6 ps after the tree and 29.7 ps after global route on 81 endpoints, 134 ps of hold buffers on the worst path; the same target on 1a273dc repeats survey-800 (record: Registered ul_axis pop in the frame buffer)"
ul-stream-02,4666464,bench,,,,,,,,"make ul-stream-check and ul-stream-check-cases with the port register behind a clock gate: 9 of 9 cases pass with traces equal to 1a273dc, both bad copies fail every case (record: Registered ul_axis pop in the frame buffer)"
function-ul2,4666464,bench,,,,,,,,"signoff run --only lock,design,bench,coverage,mutants: pass; lines 99.825%, branches 99.062%, mutants 27 of 30 and 19 of 20, survivors 12 16 19 110 (record: Registered ul_axis pop in the frame buffer)"
sim-941-ul2,4666464,bench,,,,,,,,"make sim-periods SIM_PERIODS=0.9412: 12 of 12 pass (record: Registered ul_axis pop in the frame buffer)"
route-800-02,5eab6ad,final,10.6,,12.5,0,,,,"make route with the trunk clock tree and the frame buffer's port gate: core_clk worst ul_axis_tready to the port gate +63.8 after the tree, +28.2 at global route (dl_axis_tvalid +28.6), +45.4 routed; flow clock check core_clk 288.5 ps insertion, 37.4 skew at SS (record: Release 1.2)"
dl-classify-01,5c288bc,bench,,,,,,,,"make classify-check: 315 cases pass at 800 and 941.2 ps, 105 of them decided in the strobe cycle; make classify-check-cases fails lag_all (31 classes wrong) and lag_wrap (2) at both periods, all in the strobe cycle (record: Downlink MAC port, size check and classifier at core_clk 800 ps)"
dl-stream-01,5c288bc,bench,,,,,,,,"make dl-stream-check: 940 packets, 13,973 beats and 1,905 PRB records checked under held, toggled, random and stalled tvalid, 73,618 cycles of outputs and dl_axis_tready equal to 1a273dc; make dl-stream-check-cases fails end_ungated (records) and ready_lowered (from cycle 291) (record: Downlink MAC port, size check and classifier at core_clk 800 ps)"
sim-periods-02,5c288bc,bench,,,,,,,,"make sim-periods SIM_PERIODS=""0.9412 0.8"": 24 of 24 pass, ul_msps 469.4 and 469.6, dl_msps 1866.2 and 2195.1; make sim at 800 ps logs equal to 1a273dc (record: Downlink MAC port, size check and classifier at core_clk 800 ps)"
window-periods-02,5c288bc,bench,,,,,,,,"make window-sweeps-periods WINDOW_PERIODS=""0.9412 0.8"": all four sweeps cross at both periods, every probe line equal to 1a273dc (record: Downlink MAC port, size check and classifier at core_clk 800 ps)"
function-dl,5c288bc,bench,,,,,,,,"signoff run --only lock,design,bench,coverage,mutants: pass; coverage 99.828% lines, 99.077% branches, mutants 27 of 30 and 19 of 20, survivors 12 16 19 110 (record: Downlink MAC port, size check and classifier at core_clk 800 ps)"
synth-dl,5c288bc,synth,,,,,,8668.962,51584,"make synth at 800 ps: 17,660 registers, 359.7 um2 below the 270 um core ceiling; 1a273dc 8,607.347 um2 in the same flow (record: Downlink MAC port, size check and classifier at core_clk 800 ps)"
dl-survey-800,5c288bc,global_route,22.1,,8.3,,,8668.962,51584,"make speed-survey CORE_PERIOD_PS=800.0 PNR_THREADS=4: 3.4 ps setup after the tree, 22.1 after global route, both on ul_axis_tready -> framebuf; dl_axis_tvalid -> parser 93.2 and 87.0, parser -> classifier 150.0 and 126.7, classifier -> classifier 73.2 and 74.8; 1a273dc at four threads reproduces survey-800 (record: Downlink MAC port, size check and classifier at core_clk 800 ps)"
signoff-tree800,5eab6ad,signoff,,,-8.0,,,,,"signoff run --only corners,parasitics,slack,clocks,electrical,sdc on route-800-02: slack fails on one hold path at FF in func and shift, reorder req_wd[56] to the wd_in pin of reorder SRAM 1 by 8.0 ps, the SRAM clock pin read about 20 ps later than the flow's extraction; every other group passes (record: Release 1.2)"
route-800-03,919c239,final,4.2,,13.9,0,,,,"make route with both MAC port changes, the downlink size and classifier changes and the trunk tree, in a clean clone: worst core_clk dl_axis_tdata[41] to beat_bytes[41] +4.2 ps behind eight hold buffers (290 ps at SS), dl_axis_tvalid to dl_axis_tready +17.8; global route +24.2; flow clock check 282.5 ps and 27.4 ps at SS (record: Release 1.2)"
route-800-04,d57954c,final,11.3,,12.1,0,,,,"make route with the parser's pin registers on the east tap and the SRAM hold margin in the routed round, in a clean clone: core_clk worst +31.2 after the tree (reorder request to SRAM 0), ul_axis_tready to the frame buffer's port gate +19.3 at global route and +25.8 routed, every other core_clk family at least +52.6 at global route and +66.3 routed; hold +12.1; flow clock check 283.5 ps and 40.5 ps at SS, 197.8 and 36.2 at FF; cells 52,892, cell area 8,697.7 um2, core 270.0 um (record: Release 1.2)"
route-800-04b,d57954c,final,10.7,,13.4,0,,,,"route-800-04 with the frame buffer of 6fbfbc4 (registered pop, port register behind hold multiplexers) in place of the port gate: ul_axis_tready +19.7 at global route and +24.9 routed, the same as the gate, so the gate was kept (record: Release 1.2)"
signoff-part-04,d57954c,signoff,11.5,,11.9,,,,,"signoff run --only corners,parasitics,slack,clocks,electrical on route-800-04: all five groups pass; setup +11.5 ps (transmit pin window), core_clk worst ul_axis_tready to the port gate +28.8, then +68.8; hold +11.9; its timing tables give the reference registers of the hand-off constraint copies (record: Release 1.2)"
survey-final-04,d57954c,global_route,19.2,,8.7,,,,,"make survey-timing on the tree and global-route databases of route-800-04 (a clean clone's build linked in): 224 families, every core_clk family at least +40 ps at global route except ul_axis_tready to the frame buffer's port gate (+19.2); tree stage worst +31.2 (reorder to SRAM); hold worst +5.6 and +8.7 at FF (record: Release 1.2)"
ci-13,1edfe1e,ci,,,,,,,,".ci/run in a clean clone with an empty HOME: CI PASS in about 20 minutes (period check, function groups at 800 ps, the twelve runs at 941.2 ps, window sweeps, flow to placement, layout checks, early sign-off, equivalence), with signoff-09 running beside it"
signoff-09,1edfe1e,final,11.5,0.0,11.9,0,0,39913,52882,"make signoff SIGNOFF_FLAGS=--record from a clean checkout with an empty home: SIGNOFF PASS, 29 groups, core_clk 800 ps; layout equal to route-800-04 (final.def cfd1c890f7c2); core_clk worst +28.8 (ul_axis_tready to the port gate), hold +11.9 (every class at least +11.9), 77.09 mW (clock 5.92), IR 1.38% VDD and 1.67% VSS, clock skew 40.5 ps, coverage 99.828% and 99.069%, mutants 27 of 30 and 19 of 20; own checks pass, hold classes by hand (record: Release 1.2)"
power-periods-02,1edfe1e,power,,,,,,,,"make power-periods POWER_SIGNOFF=build/signoff/sennar_fhp in the clean checkout of signoff-09 (layout cfd1c890f7c2), TT parasitics of that run, workload seed 1 gate-level on the routed netlist: 70.65 mW at 941.2 ps (clock 5.30, 7.5%), 77.30 at 800 ps over the measured window, 77.06 over the whole run against sign-off's 77.09 (clock 5.92 both, 7.7%) (runs/power_periods.rst)"
chip-lane-03,1edfe1e,handoff,,,,,,,,"make chip-lane-check CHIP_TABLE=runs/lane_table.rst on the views of the signoff-09 checkout (layout d57954c): FAIL, 28 of 80 figures over 2.0 ps; transmit skew 10.3 to 16.7 ps above the block (no reconvergence credit in a view); receive lanes 1 to 3 within 0.6 ps, lane 0 within 2.5 ps with its falling-edge hold 2.2 (SS) and 2.5 ps (FF) off, its tree root 78.8 um from the pin (runs/chip_lane_check.rst)"
sdc-check-02,1edfe1e,handoff,,,,,,,,"make handoff-sdc-check in the signoff-09 checkout: the chip's constraint copies in sign-off's timer with the hand-off parasitics against sign-off run signoff-09, 1656 port slacks of MAC, symbol-time and scan ports at SS and FF in both modes, all equal (0.000 ps)"
trial-lane-roots,1edfe1e,final,,,,,,,,"scratch change to the clock tree stage (not committed): the first buffer of tx_clk and each rx_fclk moved beside its pin after the tree and legalised; make route, make clock-check and make lane-table on the flow extraction against the same on signoff-09's layout: least receive margin 148.5 ps (143.2), output stage at most 198.9 ps (234.8), tx_clk skew 58.1 ps (29.4) at SS, core_clk skew 41.0 (40.5); global route setup 10.9 ps; not released (runs/chip_lane_check.rst)"
release-05,a955e69,final,11.5,0.0,11.9,0,0,39913,52882,"make release from a clean checkout with an empty home: route, views and the hand-off check, then signoff run --release: SIGNOFF PASS, 31 groups, rebuilt 12 of 12, faults 9 of 9, record 19 of 19 against signoff-09; release 1.2, tagged v1.2 where tags are kept (record: Release 1.2)"
trial-ready-split,03419a7,global_route,12.3,,9.8,,,,,"scratch change to the clock tree stage (not committed): the loads of ul_axis_tready's input buffer that reach the port gate's enable within three cells moved to a second input buffer on the pin's net before the repairs; make route and make survey-timing: port gate family +30.9 ps at global route (19.2 before), ul_axis_tvalid +12.3 (52.5), since the first inverter feeds both; final hold 13.5 ps on the flow extraction; not released (record: Release 1.2)"
ci-14,71d7eca,ci,,,,,,,,".ci/run in a clean clone with an empty HOME: CI PASS in about 21 minutes, beside two trial layout runs"
layout-compare-02,3cebd73,final,,,,,,,,"make layout-compare LAYOUT_REFERENCE=<clean clone of d57954c>/build/route on the layout that make route rebuilds after the release 1.3 commits: PASS, final.def identical (sha256 cfd1c890f7c2), final.gds equal record by record apart from 270 dates; the ECO's base is the released 1.2 layout"
eco-function-01,6cb2fd2,function,,,,,,,,"signoff run signoff/sennar_fhp_eco.toml --only lock,design,bench,coverage,mutants on the patched copy (make eco-sources): bench 20 of 20 (the twelve runs pass), lines 99.828%, branches 99.069% (the same five uncovered as 1.2), mutants 27 of 30 and 19 of 20 with survivors 12, 16, 19 and 110 as in 1.2; on the 1.2 RTL the patched test=dl_format fails with DL_SEQERR read 2 and 3 against 0 and 1 expected (record: Release 1.3 ECO)"
eco-part-01,1083f83,final,11.5,0.0,11.9,0,0,39913,52882,"signoff run signoff/sennar_fhp_eco.toml on the first ECO layout (final.def f8ecf174bc18) with every layout, logic and timing group: 23 groups pass, goals fails only for the bench figures left out; frozen 16 of 16 (base layers, pins, pin order, outline, ports, clock tree, V4 to M9 unchanged), equiv and rtl against the patched RTL, 34 nets rerouted, 77.09 mW; its reference registers name the views' constraint copies (record: Release 1.3 ECO)"
eco-power-01,ace55a9,final,,,,,,,,"make eco-power: the 1.2 and ECO netlists with their layout stages' extraction, workload 77.148 and 77.149 mW, uplink-only after a DL_ENABLE clear 77.199 and 77.199 mW; the parser gate's branch (1,466 registers) takes one edge after the clear in the ECO and none in 1.2; a truncated report and one with sign-off's parasitics refused (record: Release 1.3 ECO)"
eco-checks-01,3cebd73,final,,,,,,,,"make eco-signoff-checks on the ECO layout with run eco-part-01's parasitics and tables: base check and its bad case, directed runs 3 of 3 and each failing on the 1.2 RTL, reserved M7 tracks, SLVT 6.7%, clock trees and lane table, lane cells, hold classes, hand-off checks with 9 damaged views, reference registers: pass; the four-state reset and scan flush runs on the ECO netlist failed to compile on the filler cells of the DEF netlist and passed once it dropped them, and the abstract comparison, stopped by a concurrent rebuild of the ECO layout, passed when run again (abstract equal to 1.2's), as did 1,656 constraint-copy slacks and the twelve runs at 941.2 and 870 ps on the patched copy"
chip-lane-04,3cebd73,handoff,,,,,,,,"make eco-chip-lane-check on the ECO views against the ECO layout's lane table: FAIL 28 of 80 (worst +16.7 ps, lane 0 Tx skew fall at SS), every figure equal to 1.2's run chip-lane-03: transmit skew up to 16.7 ps above the block's table and lane 0's falling-edge receive hold 2.2 ps (SS) and 2.5 ps (FF) below; carried, not a change of the ECO"
ci-15,9d4f39e,ci,,,,,,,,".ci/run in a clean clone with an empty HOME: CI PASS in 20.4 minutes, with the ECO configuration's lock, design and bench and the directed runs, beside a sign-off run"
signoff-10,3cebd73,final,11.5,0.0,11.9,0,0,39913,52882,"make signoff ECO_SIGNOFF_FLAGS=--record in a clean checkout with an empty home, 79 minutes: release 1.2 rebuilt (final.def cfd1c890f7c2), the ECO drawn on it (f8ecf174bc18), both configurations side by side: SIGNOFF PASS sennar_fhp-eco on 31 groups (frozen 16 of 16, goals 10 of 10 with 0 cells added, removed, moved, resized and 34 nets rerouted, fault eco_rtl_dropped caught, rebuilt 12 of 12 against views_eco, 77.09 mW) and SIGNOFF PASS sennar_fhp on 30 (record 19 of 19); then every own check on the ECO layout passed (record: Release 1.3 ECO)"
release-06,eec32b0,final,11.5,0.0,11.9,0,0,39913,52882,"make eco-release in a clean checkout with an empty home, 41 minutes: route, the ECO layout and views, the hand-off check, then signoff run signoff/sennar_fhp_eco.toml --release: SIGNOFF PASS, 32 groups, rebuilt 12 of 12 against views_eco, faults 10 of 10 (nine damaged views and the patch without its RTL half), record 19 of 19 against signoff-10; release 1.3, tagged v1.3 where tags are kept (record: Release 1.3 ECO)"
ci-16,888df31,ci,,,,,,,,".ci/run in a clean clone with an empty HOME: CI PASS in 14.6 minutes, beside the ECO release run"
refs-01,93b93ce,final,,,,,,,,"signoff run --only sdc on the new layout (final.def 0a3ba2a270c8), about 17 minutes: the reference registers that sign-off chooses for each port budget, taken into constraints/reference_registers.tsv by make reference-registers (commit 238c7a0)"
ci-17,238c7a0,ci,,,,,,,,".ci/run in a clean clone with an empty HOME: CI PASS, with the directed runs and their cases, beside signoff-11"
signoff-11,238c7a0,final,8.6,0.0,12.6,0,0,,50130,"make signoff SIGNOFF_FLAGS=--record in a clean checkout, about 42 minutes: SIGNOFF PASS, 30 groups, 76.6 mW, layout final.def 0a3ba2a270c8; own checks passed up to the hand-off check, which failed on the shift views (6 early arcs of ul_axis_tvalid, dl_axis_tready and reg_ack up to 11.64 ps below the block, the combinational path from core_rst_n taken as a clock-to-output arc and the writer's own arc for it); the checks after it did not run; clock figures by the layout extraction"
signoff-12,7b4e0c8,final,8.6,0.0,12.6,0,0,,50130,"make signoff SIGNOFF_FLAGS=--record in a clean checkout, 59 minutes: SIGNOFF PASS, 30 groups, 76.6 mW, IR 0.91% VDD and 1.24% VSS, layout final.def 0a3ba2a270c8 as signoff-11, recorded figures equal to runs/signoff.csv; every own check passed, the hand-off checks with the combinational arcs (Liberty within 0.16 ps func, 0.02 ps shift; 10 damaged views caught) and the clock trees and lane table on the run's parasitics: core_clk 54.5/294.7 ps SS, 77.1/231.5 FF; tx_clk 28.7/140.4, 20.6/93.5; output stage 256.7; receive margin at least 137.6, transmit skew at most 31.4 (record: Release 1.4)"
ci-18,b6228e0,ci,,,,,,,,".ci/run in a clean clone with an empty HOME: CI PASS in 16.5 minutes, beside the release run"
release-07,b6228e0,final,8.6,0.0,12.6,0,0,,50130,"make release in a clean checkout, 51 minutes: route (final.def 0a3ba2a270c8), views and the hand-off check, then signoff run --release: SIGNOFF PASS, 31 groups, rebuilt 12 of 12, faults 11 of 11 (ten damaged views and the sequence clear reverted), record 19 of 19; views before the transmit reset exception, replaced by release-08 (record: Release 1.4)"
sdc-check-03,7b4e0c8,handoff,,,,,,,,"make handoff-sdc-check in the signoff-12 checkout, 13 minutes: the chip's constraint copies in sign-off's timer with the hand-off parasitics against sign-off run signoff-12, 1656 port slacks of MAC, symbol-time and scan ports at SS and FF in both modes: PASS, 0 differ by more than 1 ps, 0 missing"
ci-19,dc775f1,ci,,,,,,,,".ci/run in a clean clone with an empty HOME: CI PASS in 14.3 minutes"
power-periods-03,7b4e0c8,power,,,,,,,,"make power-periods POWER_SIGNOFF=build/signoff/sennar_fhp in the signoff-12 checkout (layout 0a3ba2a270c8), TT parasitics of that run, workload gate-level on the routed netlist: 70.19 mW at 941.2 ps (clock 5.04, 7.2%), 76.77 at 800 ps over the measured window, 76.53 over the whole run against sign-off's 76.56 (clock 5.64, 7.4%)"
chip-lane-05,7b4e0c8,handoff,,,,,,,,"make chip-lane-check CHIP_TABLE=build/route/lane_table.rst on the views of the signoff-12 checkout: FAIL, 38 of 80 figures over 2.0 ps, transmit skew rise 347.7 to 355.6 ps above the block at SS and 180.9 to 188.6 at FF: the views' late rising arcs of the transmit pins (528 ps at SS) held the path from the transmit reset synchroniser through the pin gates, which the block's constraints make false"
chip-lane-06,010d328,handoff,,,,,,,,"make chip-lane-check against signoff-12's lane table on views with the transmit reset exception (late rising arc of tx_d0[0] 214 ps at SS): FAIL, 38 of 80 figures over 2.0 ps, transmit skew 9.9 to 17.4 ps above the block (no common-path credit in a view, as 1.2), receive lane 0 up to 2.4 ps and lane 2 up to 4.4 ps below, lanes 1 and 3 within 2 ps"
signoff-13,218a7c0,final,8.6,0.0,12.6,0,0,,50130,"make signoff SIGNOFF_FLAGS=--record in a clean checkout, 58 minutes, beside release-08: SIGNOFF PASS, 30 groups, every own check passed, every figure, clock tree, lane table and hold class equal to signoff-12 (layout 0a3ba2a270c8), views with the transmit reset exception; recorded figures equal to runs/signoff.csv (record: Release 1.4)"
release-08,218a7c0,final,8.6,0.0,12.6,0,0,,50130,"make release in a clean checkout, 50 minutes, beside signoff-13: route (final.def 0a3ba2a270c8), views and the hand-off check, then signoff run --release: SIGNOFF PASS, 31 groups, rebuilt 12 of 12, faults 11 of 11, record 19 of 19; release 1.4 (record: Release 1.4)"
ci-20,5135594,ci,,,,,,,,".ci/run in a clean clone with an empty HOME: CI PASS in 13.7 minutes, on the release 1.4 documents"
