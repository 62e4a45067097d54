name,figure,value
sennar_fhp,bench_dl_msps,1866.2
sennar_fhp,bench_playout_latency_cycles,6
sennar_fhp,bench_ul_msps,469.4
sennar_fhp,cell_area_um2,13024.8
sennar_fhp,core_area_um2,76441.2
sennar_fhp,die_area_um2,78848.6
sennar_fhp,excepted_endpoints,47128
sennar_fhp,exceptions,19
sennar_fhp,hold_slack_ns,0.011329
sennar_fhp,max_delays_ns,12.9758
sennar_fhp,multicycles,-1
sennar_fhp,period_ns,0.9412
sennar_fhp,power_mw,79.9803
sennar_fhp,setup_slack_ns,0.011178
sennar_fhp,synth_cells,72541
sennar_fhp,timed_endpoints,80330
sennar_fhp,wire_length_um,589513
