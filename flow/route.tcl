source [file join [file dirname [info script]] corners.tcl]
open_route_stage [file join $route_dir global_route.odb]

# DETAILED ROUTE
set bottom_layer [lindex [split $route_signal_layers -] 0]
set top_layer [lindex [split $route_signal_layers -] 1]
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc [file join $route_reports route_drc.rpt] -verbose 1
puts "Antenna: [check_antennas -report_file [file join $route_reports antenna.rpt]] nets over the ratios after detailed route"
save_route_stage route
