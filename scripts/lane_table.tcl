source [file join [file dirname [info script]] .. flow corners.tcl]

# INPUTS
# The parasitics are the sign-off run's (a folder with SS.spef and FF.spef), the layout's own extraction when
# no folder is named, or estimates from the placement for a layout before routing (LANE_SPEF_DIR=placement).
# Each corner is timed in a session of its own, because a forwarded clock's latency mixes corners when
# several are loaded.
set layout_def [setting_from_env LANE_DEF [file join $route_dir final.def]]
set spef_dir [setting_from_env LANE_SPEF_DIR ""]
set corner [setting_from_env LANE_CORNER ""]
set lanes {0 1 2 3}

# ONE CORNER
proc worst {values} {
    if {[llength $values] == 0} {
        error "no timing paths found"
    }
    return [tcl::mathfunc::min {*}$values]
}

proc end_slacks {ends} {
    return [lmap end $ends {get_property $end slack}]
}

proc capture_pins {lane edge} {
    return [get_pins -of_objects [get_cells "u_rx_lane${lane}.capture_${edge}*"] -filter "direction == input && name != CLK"]
}

proc receive_slack {lane edge min_max} {
    set ports [get_ports "rx_d${lane}[*] rx_frm${lane}"]
    set ends [find_timing_paths -from $ports -to [capture_pins $lane $edge] -path_delay $min_max \
        -group_path_count 1000 -endpoint_path_count 4]
    return [worst [end_slacks $ends]]
}

# Pin skew is the data arrival against the forwarded clock arrival on the same edge, derates included and
# reconvergence pessimism removed, in both directions.
proc transmit_figures {lane} {
    set ports [get_ports "tx_d${lane}[*] tx_frm${lane}"]
    set figures {}
    foreach min_max {max min} {
        set ends [find_timing_paths -to $ports -path_delay $min_max -group_path_count 1000 -endpoint_path_count 8]
        foreach end $ends {
            # The paths from the transmit reset through the pin gates are false and carry no check.
            if {[$end target_clk] eq "NULL"} {
                continue
            }
            set edge [expr {[[$end target_clk_edge] transition] eq "^" ? "rise" : "fall"}]
            set data [expr {[$end data_arrival_time] * 1e12}]
            set clock [expr {[$end target_clk_arrival] * 1e12}]
            set credit [expr {abs([$end check_crpr]) * 1e12}]
            set skew [expr {($min_max eq "max" ? $data - $clock : $clock - $data) - $credit}]
            dict lappend figures "slack_${min_max}_$edge" [get_property $end slack]
            dict lappend figures skew_$edge $skew
        }
    }
    return $figures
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
    if {$spef_dir eq "placement"} {
        source $platform_dir/setRC.tcl
        estimate_parasitics -placement
    } elseif {$spef_dir ne ""} {
        read_spef [file join $spef_dir [dict get {slow SS fast FF} $corner].spef]
    } else {
        extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
        set spef [file join $route_dir lane_$corner.spef]
        write_spef $spef
        read_spef $spef
    }
    foreach lane $lanes {
        set row [list $lane [dict get {slow SS fast FF} $corner]]
        foreach edge {rise fall} {
            lappend row [receive_slack $lane $edge max] [receive_slack $lane $edge min]
        }
        lappend row 260 [tcl::mathfunc::min {*}[lrange $row 2 5]]
        set figures [transmit_figures $lane]
        set skews [list [tcl::mathfunc::max {*}[dict get $figures skew_rise]] \
            [tcl::mathfunc::max {*}[dict get $figures skew_fall]]]
        lappend row {*}$skews 100 [expr {100.0 - [tcl::mathfunc::max {*}$skews]}]
        puts "LANE_ROW [join [concat [lrange $row 0 1] [lmap value [lrange $row 2 end] {format %.1f $value}]] |]"
    }
    exit
}

# TABLE
set rows {}
foreach corner_name {slow fast} {
    set output [exec env LANE_CORNER=$corner_name LANE_DEF=$layout_def LANE_SPEF_DIR=$spef_dir \
        [info nameofexecutable] -exit [info script] 2>@1]
    foreach line [split $output \n] {
        if {[regexp {^LANE_ROW (.*)$} $line -> fields]} {
            lappend rows [split $fields |]
        }
    }
}
if {[llength $rows] != 2 * [llength $lanes]} {
    puts "Lane table: expected [expr {2 * [llength $lanes]}] rows, found [llength $rows]"
    exit 1
}

set header {Lane Corner "Rx setup rise" "Rx hold rise" "Rx setup fall" "Rx hold fall" "Rx window" "Rx margin" "Tx skew rise" "Tx skew fall" "Tx budget" "Tx margin"}
set widths [lmap title $header {string length $title}]
foreach row $rows {
    set widths [lmap width $widths value $row {expr {max($width, [string length $value])}}]
}
set rule [join [lmap width $widths {string repeat = $width}] "  "]
puts "Lane hand-off, slack and pin skew in ps ([file tail $layout_def], [expr {$spef_dir eq "" ? "own extraction" : "parasitics: $spef_dir"}])"
puts ""
puts $rule
puts [join [lmap width $widths title $header {format %-*s $width $title}] "  "]
puts $rule
set failed 0
foreach row [lsort -index 0 -integer [lsort -index 1 -decreasing $rows]] {
    puts [join [lmap width $widths value $row {format %-*s $width $value}] "  "]
    if {[lindex $row 7] < 0 || [lindex $row 11] < 0} {
        set failed 1
    }
}
puts $rule
if {$failed} {
    puts "Lane table: FAIL (a negative receive slack or a transmit pin skew over its budget)"
    exit 1
}
puts "Lane table: pass"
