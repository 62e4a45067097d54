source [file join [file dirname [info script]] corners.tcl]
open_route_stage [file join $route_dir route.odb]

# PARASITICS
# The round starts from extracted wires, so that repair sees what sign-off sees.
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
set spef_file [file join $route_dir eco_before.spef]
write_spef $spef_file
read_spef $spef_file
report_stage eco_before

# REPAIR
# Hold is repaired to 10 ps over the SDC on the extracted wires. The chip times this block flat, where hold
# inside a block reads a few ps worse than alone, and 5 ps of that must be left after sign-off. The SRAM
# inputs keep the extra margin of the earlier repairs: with the reorder SRAMs on their own clock branch,
# sign-off read their clock pins about 20 ps later at FF than this extraction and found an input 8 ps short.
set eco_hold_margin 10.0
add_sram_hold_margin

# Only new and resized cells may move: the others are locked around the legalizer.
set block [ord::get_db_block]
set movable {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend movable $inst
    }
}
# The scan enable and test mode nets switch in test, but the functional constraints hold them constant, so
# the timer leaves their slews out. Sign-off found an INVx1 on the scan enable tree 5 ps over the 320 ps slew
# limit at SS, so both ports are released while the design rules are repaired.
global_route -start_incremental
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $eco_hold_margin

# SHIFT MODE HOLD
# Scan shift times every functional input against a tester edge with no minimum delay, which the functional
# constraints never ask of the receive pins. The shift constraints are read over the functional ones, so hold
# is repaired under both. The transmit pin nets are kept out, because their lanes are matched by construction.
set kept_nets {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] eq "OUTPUT" && [regexp {^tx_(d|frm|fclk)} [$bterm getName]] && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend kept_nets $net
    }
}
read_sdc [file join $project_dir constraints sennar_fhp_shift.sdc]
add_sram_hold_margin
repair_timing -hold -hold_margin $eco_hold_margin
foreach net $kept_nets {
    $net setDoNotTouch 0
}
foreach inst $movable {
    $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $movable {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
global_route -end_incremental

# REROUTE
set bottom_layer [lindex [split $route_signal_layers -] 0]
set top_layer [lindex [split $route_signal_layers -] 1]
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc [file join $route_reports eco_drc.rpt] -verbose 1
puts "Antenna: [check_antennas -report_file [file join $route_reports eco_antenna.rpt]] nets over the ratios after the round"

# REPORT
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
set spef_file [file join $route_dir eco_after.spef]
write_spef $spef_file
read_spef $spef_file
puts [format "Stage eco: hold WNS %.1f ps under the functional and shift constraints together" \
    [expr {[sta::worst_slack_cmd min] * 1e12}]]
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} \
    > [file join $route_reports eco_hold.rpt]
save_route_stage eco
