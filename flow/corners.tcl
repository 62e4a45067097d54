source [file join [file dirname [info script]] settings.tcl]

# STAGE FOLDERS
set route_dir [setting_from_env ROUTE_DIR [file join $project_dir build route]]
set route_reports [file join $route_dir reports]
set placed_db [setting_from_env PLACED_DB [file join $results_dir detail_place.odb]]
file mkdir $route_dir $route_reports

# CORNERS
# Setup is repaired at the slow corner and hold at the fast one. The SRAM views are typical only and serve
# both, under the derates that the SDC puts on them.
set fast_liberty_files [lmap lib $slow_liberty_files {string map {_SS_ _FF_} $lib}]

proc read_corner_libraries {} {
    define_corners slow fast
    foreach lib $::slow_liberty_files {
        read_liberty -corner slow $lib
    }
    foreach lib $::fast_liberty_files {
        read_liberty -corner fast $lib
    }
}

# ROUTING LAYERS
# Signals stay off M1, which holds the cell pins and rails. Clocks use M4 to M7.
set route_signal_layers M2-M7
set route_clock_layers M4-M7

# A database from after the tree is read with the tree marked as built, so that the SDC takes the port budgets
# from the mean register arrival. Clock wires are estimated as M5 (19 ohm/um), close to the clock layers M4 to
# M7, instead of the platform's 51 ohm/um.
proc open_route_stage {db_file {tree_built 1}} {
    set ::clock_tree_built $tree_built
    read_corner_libraries
    read_db $db_file
    read_sdc $::sdc_file
    source $::platform_dir/setRC.tcl
    set_wire_rc -clock -layer M5
    set_dont_use $::dont_use_cells
    set_routing_layers -signal $::route_signal_layers -clock $::route_clock_layers
}

# The repairs alone add hold uncertainty at the SRAM clock pins, to keep a margin on their 50 ps hold time
# beyond the SDC's 8 ps. With 10 ps, sign-off still found one SRAM input 0.5 ps short at the fast corner.
set sram_hold_margin 20.0

proc add_sram_hold_margin {} {
    set pins [get_pins -of_objects [get_cells *.u_macro] -filter "name == clk"]
    set_clock_uncertainty -hold [expr {8.0 + $::sram_hold_margin}] $pins
}

proc save_route_stage {stage} {
    write_db [file join $::route_dir $stage.odb]
    write_def [file join $::route_dir $stage.def]
}

proc report_stage {stage} {
    set worst_setup [sta::worst_slack_cmd max]
    set worst_hold [sta::worst_slack_cmd min]
    puts [format "Stage %s: setup WNS %.1f ps, hold WNS %.1f ps" $stage \
        [expr {$worst_setup * 1e12}] [expr {$worst_hold * 1e12}]]
    report_tns
    report_clock_skew
    report_clock_latency
    report_design_area
    report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} \
        > [file join $::route_reports ${stage}_setup.rpt]
    report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} \
        > [file join $::route_reports ${stage}_hold.rpt]
}
