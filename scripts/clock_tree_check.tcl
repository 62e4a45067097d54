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
# Skew and insertion are taken over every sink of the clock: the register clock pins of both edges, the SRAM
# clock pins and the lane pin flops. A clock gate is a cell of the tree, not a sink. Each sink's latency is
# its clock arrival less the time of the edge that it takes, midway between early and late for skew, and
# late for insertion. The clocks have no waveform of their own, so the falling edge is at half the period.
proc sink_latencies {clock} {
    set clock_object [get_clocks $clock]
    set fall_time [expr {[get_property $clock_object period] / 2.0}]
    set sinks {}
    set counts [dict create registers 0 falling 0 macros 0]
    foreach edge {rise fall} {
        set pins [all_registers -${edge}_clock $clock_object -edge_triggered -clock_pins]
        foreach pin $pins {
            set cell [get_cells -of_objects $pin]
            set master [get_property $cell ref_name]
            if {[string match ICG* $master]} {
                continue
            }
            set offset [expr {$edge eq "fall" ? $fall_time : 0.0}]
            set late [get_property $pin arrival_max_$edge]
            set early [get_property $pin arrival_min_$edge]
            if {$late eq "" || $early eq ""} {
                error "$clock: no clock arrival at [get_full_name $pin]"
            }
            set late [expr {$late - $offset}]
            set early [expr {$early - $offset}]
            lappend sinks [list [get_full_name $pin] [expr {($early + $late) / 2.0}] $late]
            if {[[[ord::get_db] findMaster $master] isBlock]} {
                dict incr counts macros
            } elseif {$edge eq "fall"} {
                dict incr counts falling
            } else {
                dict incr counts registers
            }
        }
    }
    if {[llength $sinks] == 0} {
        error "$clock: no sinks found"
    }
    return [list $sinks $counts]
}

proc macro_count {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            incr count
        }
    }
    return $count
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
        # The paths from the transmit reset through the pin gates are false and carry no check.
        if {[$end target_clk] eq "NULL"} {
            continue
        }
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
        lassign [sink_latencies $clock] sinks counts
        set sinks [lsort -real -index 1 $sinks]
        set earliest [lindex $sinks 0]
        set latest [lindex $sinks end]
        set skew [expr {[lindex $latest 1] - [lindex $earliest 1]}]
        set insertion [tcl::mathfunc::max {*}[lmap sink $sinks {lindex $sink 2}]]
        puts [format "CHECK_ROW %s|%s|skew|%.1f" $corner $clock $skew]
        puts [format "CHECK_ROW %s|%s|insertion|%.1f" $corner $clock $insertion]
        puts [format "CHECK_SINKS %s|%s|%d registers, %d falling-edge flops, %d SRAM clock pins|earliest %s %.1f|latest %s %.1f" \
            $corner $clock [dict get $counts registers] [dict get $counts falling] [dict get $counts macros] \
            [lindex $earliest 0] [lindex $earliest 1] [lindex $latest 0] [lindex $latest 1]]
        if {$clock eq "core_clk" && [dict get $counts macros] != [macro_count]} {
            error "core_clk: [dict get $counts macros] SRAM clock pins among its sinks, [macro_count] macros in the block"
        }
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
set sink_lines {}
foreach corner_name {slow fast} {
    set output [exec env CHECK_CORNER=$corner_name CLOCK_DEF=$layout_def CLOCK_SPEF_DIR=$spef_dir \
        [info nameofexecutable] -exit [info script] 2>@1]
    foreach line [split $output \n] {
        if {[regexp {^CHECK_ROW (.*)$} $line -> fields]} {
            lappend rows [split $fields |]
        } elseif {[regexp {^CHECK_SINKS (.*)$} $line -> fields]} {
            lappend sink_lines [join [split $fields |] ", "]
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
puts ""
puts "Sinks and their spread:"
puts ""
foreach line $sink_lines {
    puts "- $line"
}
puts ""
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
