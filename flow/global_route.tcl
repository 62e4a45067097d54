source [file join [file dirname [info script]] corners.tcl]
open_route_stage [file join $route_dir spares.odb]
add_sram_hold_margin

# GLOBAL ROUTE
# The reserved M7 tracks are routing obstructions in the database and stay so through both routers.
set routing_adjustment 0.25
set_global_routing_layer_adjustment $route_signal_layers $routing_adjustment
global_route -congestion_report_file [file join $route_reports congestion.rpt] -verbose
estimate_parasitics -global_routing
report_stage global_route_built

# TIMING REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental -congestion_report_file [file join $route_reports congestion_repair.rpt]
estimate_parasitics -global_routing
report_stage global_route
puts "Antenna: [check_antennas -report_file [file join $route_reports antenna_global.rpt]] nets over the ratios after global route"
save_route_stage global_route
