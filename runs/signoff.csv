name,figure,value
sennar_fhp,bench_dl_msps,1866.2
sennar_fhp,bench_playout_latency_cycles,6
sennar_fhp,bench_ul_msps,469.4
sennar_fhp,cell_area_um2,11061.7
sennar_fhp,core_area_um2,72900
sennar_fhp,die_area_um2,75251.5
sennar_fhp,excepted_endpoints,13732
sennar_fhp,exceptions,19
sennar_fhp,hold_slack_ns,0.010994
sennar_fhp,max_delays_ns,12.9758
sennar_fhp,multicycles,-1
sennar_fhp,period_ns,0.9412
sennar_fhp,power_mw,69.4851
sennar_fhp,setup_slack_ns,0.010925
sennar_fhp,synth_cells,51186
sennar_fhp,timed_endpoints,71994
sennar_fhp,wire_length_um,475416
