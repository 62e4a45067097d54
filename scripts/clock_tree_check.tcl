source [file join [file dirname [info script]] .. flow corners.tcl]

# INPUTS
# Parasitics and corners are taken as in the lane table. The limits (ps) can be replaced for a test.
set layout_def [setting_from_env CLOCK_DEF [file join $route_dir final.def]]
set spef_dir [setting_from_env CLOCK_SPEF_DIR ""]
set corner [setting_from_env CHECK_CORNER ""]
set skew_limit [setting_from_env CLOCK_SKEW_LIMIT 80.0]
set insertion_limit [setting_from_env CLOCK_INSERTION_LIMIT 350.0]
set stage_limit [setting_from_env TX_STAGE_LIMIT 300.0]
set checked_clocks {core_clk tx_clk}
set clock_ports {core_clk tx_clk rx_fclk0 rx_fclk1 rx_fclk2 rx_fclk3}

# ONE CORNER
# Skew is the spread of the rising-edge registers' clock arrivals, each taken midway between early and late.
# Insertion is the latest late arrival. Macros and clock gates are left out, and so are the lane pin flops,
# which sit on sub-trees of their own and are judged with their output stage.
proc macro_names {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            dict set names [[$inst getMaster] getName] 1
        }
    }
    return $names
}

proc register_arrivals {clock} {
    set macros [macro_names]
    set arrivals {}
    foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
        if {[dict exists $macros [get_property [get_cells -of_objects $pin] ref_name]]} {
            continue
        }
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {$late eq "" || $early eq ""} {
            error "$clock: no clock arrival at [get_full_name $pin]"
        }
        lappend arrivals [list [expr {($early + $late) / 2.0}] $late]
    }
    if {[llength $arrivals] == 0} {
        error "$clock: no registers found"
    }
    return $arrivals
}

# A built tree leaves no register clock pin on the net of its clock port.
proc direct_sinks {port} {
    set register_pins {}
    foreach pin [all_registers -clock_pins] {
        dict set register_pins [get_full_name $pin] 1
    }
    set count 0
    foreach pin [get_pins -of_objects [get_nets -of_objects [get_ports $port]]] {
        if {[dict exists $register_pins [get_full_name $pin]]} {
            incr count
        }
    }
    return $count
}

# The output stage figure is the latest arrival at a lane's data, frame or forwarded clock pin after the
# tx_clk edge that launched it.
proc output_stage_arrival {lane} {
    set latest 0.0
    set ports [get_ports "tx_d${lane}[*] tx_frm${lane}"]
    foreach end [find_timing_paths -to $ports -path_delay max -group_path_count 1000 -endpoint_path_count 8] {
        set edge_time [[$end target_clk_edge] time]
        set data [expr {([$end data_arrival_time] - $edge_time) * 1e12}]
        set clock [expr {([$end target_clk_arrival] - $edge_time) * 1e12}]
        set latest [expr {max($latest, $data, $clock)}]
    }
    if {$latest == 0.0} {
        error "lane $lane: no transmit paths found"
    }
    return $latest
}

if {$corner ne ""} {
    set ::clock_tree_built 1
    foreach lef $lef_files {
        read_lef $lef
    }
    foreach lib [expr {$corner eq "slow" ? $slow_liberty_files : $fast_liberty_files}] {
        read_liberty $lib
    }
    read_def $layout_def
    read_sdc $sdc_file
    set_propagated_clock [all_clocks]
    if {$spef_dir eq "placement"} {
        source $platform_dir/setRC.tcl
        set_wire_rc -clock -layer M5
        estimate_parasitics -placement
    } elseif {$spef_dir ne ""} {
        read_spef [file join $spef_dir [dict get {slow SS fast FF} $corner].spef]
    } else {
        extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
        set spef [file join $route_dir clock_$corner.spef]
        write_spef $spef
        read_spef $spef
    }
    foreach clock $checked_clocks {
        set arrivals [register_arrivals $clock]
        set middles [lmap item $arrivals {lindex $item 0}]
        set lates [lmap item $arrivals {lindex $item 1}]
        set skew [expr {[tcl::mathfunc::max {*}$middles] - [tcl::mathfunc::min {*}$middles]}]
        set insertion [tcl::mathfunc::max {*}$lates]
        puts [format "CHECK_ROW %s|%s|skew|%.1f" $corner $clock $skew]
        puts [format "CHECK_ROW %s|%s|insertion|%.1f" $corner $clock $insertion]
    }
    if {$corner eq "slow"} {
        foreach port $clock_ports {
            puts [format "CHECK_ROW %s|%s|direct sinks|%d" $corner $port [direct_sinks $port]]
        }
        for {set lane 0} {$lane < 4} {incr lane} {
            puts [format "CHECK_ROW %s|tx_fclk%d|output stage|%.1f" $corner $lane [output_stage_arrival $lane]]
        }
    }
    exit
}

# TABLE
set rows {}
foreach corner_name {slow fast} {
    set output [exec env CHECK_CORNER=$corner_name CLOCK_DEF=$layout_def CLOCK_SPEF_DIR=$spef_dir \
        [info nameofexecutable] -exit [info script] 2>@1]
    foreach line [split $output \n] {
        if {[regexp {^CHECK_ROW (.*)$} $line -> fields]} {
            lappend rows [split $fields |]
        }
    }
}

puts "Clock trees in ps ([file tail $layout_def], [expr {$spef_dir eq "" ? "own extraction" : "parasitics: $spef_dir"}])"
puts ""
set rule "======  ========  ============  =======  =====  ======"
puts $rule
puts "Corner  Clock     Figure        Value    Limit  Result"
puts $rule
set failed 0
foreach row $rows {
    lassign $row corner_name clock figure value
    set limit [dict get [dict create skew $skew_limit insertion $insertion_limit "output stage" $stage_limit \
        "direct sinks" 0] $figure]
    set result [expr {$value <= $limit ? "pass" : "FAIL"}]
    if {$result ne "pass"} {
        set failed 1
    }
    puts [format "%-6s  %-8s  %-12s  %-7s  %-5s  %s" $corner_name $clock $figure $value [format %.0f $limit] $result]
}
puts $rule
set expected [expr {2 * 2 * [llength $checked_clocks] + 4 + [llength $clock_ports]}]
if {[llength $rows] != $expected} {
    puts "Clock tree check: FAIL (expected $expected figures, found [llength $rows])"
    exit 1
}
if {$failed} {
    puts "Clock tree check: FAIL"
    exit 1
}
puts "Clock tree check: pass"
