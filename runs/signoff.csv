name,figure,value
sennar_fhp,bench_dl_msps,2195.1
sennar_fhp,bench_playout_latency_cycles,6
sennar_fhp,bench_ul_msps,469.6
sennar_fhp,cell_area_um2,11470.8
sennar_fhp,core_area_um2,72900
sennar_fhp,die_area_um2,75251.5
sennar_fhp,excepted_endpoints,12114
sennar_fhp,exceptions,21
sennar_fhp,hold_slack_ns,0.012602
sennar_fhp,max_delays_ns,12.8346
sennar_fhp,multicycles,-1
sennar_fhp,period_ns,0.8
sennar_fhp,power_mw,76.5627
sennar_fhp,setup_slack_ns,0.008614
sennar_fhp,synth_cells,50130
sennar_fhp,timed_endpoints,71428
sennar_fhp,wire_length_um,491136
sennar_fhp-eco,bench_dl_msps,2195.1
sennar_fhp-eco,bench_playout_latency_cycles,6
sennar_fhp-eco,bench_ul_msps,469.6
sennar_fhp-eco,cell_area_um2,11412.5
sennar_fhp-eco,core_area_um2,72900
sennar_fhp-eco,die_area_um2,75251.5
sennar_fhp-eco,excepted_endpoints,13860
sennar_fhp-eco,exceptions,19
sennar_fhp-eco,hold_slack_ns,0.011867
sennar_fhp-eco,max_delays_ns,12.8346
sennar_fhp-eco,multicycles,-1
sennar_fhp-eco,period_ns,0.8
sennar_fhp-eco,power_mw,77.0938
sennar_fhp-eco,setup_slack_ns,0.011522
sennar_fhp-eco,synth_cells,52892
sennar_fhp-eco,timed_endpoints,72206
sennar_fhp-eco,wire_length_um,487575
