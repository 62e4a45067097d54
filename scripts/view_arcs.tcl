source [file join [file dirname [info script]] .. flow settings.tcl]

# INPUTS
# One corner a session, with the hand-off parasitics of that corner.
set layout_dir [setting_from_env HANDOFF_LAYOUT [file join $project_dir build route]]
set corner [setting_from_env ARCS_CORNER SS]
set spef_file [setting_from_env ARCS_SPEF ""]
set output_file [setting_from_env ARCS_OUTPUT arcs_$corner.tsv]
set inputs {
    rx_d0[0] rx_fclk0  rx_frm0 rx_fclk0  rx_d3[3] rx_fclk3  rx_frm3 rx_fclk3
    dl_axis_tdata[0] core_clk  dl_axis_tvalid core_clk  ul_axis_tready core_clk
    sym_strobe tx_clk  sym_time[0] tx_clk
}
set outputs {
    tx_d0[0] tx_clk  tx_frm0 tx_clk  tx_d3[3] tx_clk
    ul_axis_tdata[0] core_clk  ul_axis_tvalid core_clk  dl_axis_tready core_clk
}

foreach lib $slow_liberty_files {
    read_liberty [string map [list _SS_ _${corner}_] $lib]
}
read_db [file join $layout_dir final.odb]
set ::clock_tree_built 1
read_sdc [file join $project_dir constraints sennar_fhp_views.sdc]
set_propagated_clock [all_clocks]
if {$spef_file eq ""} {
    error "ARCS_SPEF names no parasitics"
}
read_spef $spef_file

proc ps {seconds} {
    return [expr {$seconds * 1e12}]
}

proc edge_name {transition} {
    return [expr {$transition in {^ rise} ? "rise" : "fall"}]
}

set rows {}
proc add_row {port clock kind edge transition value slew clock_slew load} {
    lappend ::rows [format "%s\t%s\t%s\t%s\t%s\t%.3f\t%.3f\t%.3f\t%.4f" $port $clock $kind $edge $transition \
        $value $slew $clock_slew $load]
}

# SETUP AND HOLD
# A check at an input is the data delay from the pin to the register, less the clock latency at that register,
# plus the register's setup time; for hold, the latency less the data delay plus the hold time. Clock
# uncertainty is left out, as in the views. The data delay counts from the pin, after the driving cell.
foreach {port clock} $inputs {
    foreach min_max {max min} kind {setup hold} {
        foreach transition {rise fall} {
            set worst {}
            foreach end [find_timing_paths -${transition}_from [get_ports $port] -path_delay $min_max \
                             -group_path_count 1000 -endpoint_path_count 4] {
                if {[get_name [$end target_clk]] ne $clock} {
                    continue
                }
                set first [lindex [$end points] 0]
                set data [ps [expr {[$end data_arrival_time] - [$first arrival]}]]
                set latency [ps [$end target_clk_delay]]
                set margin [ps [$end margin]]
                set value [expr {$kind eq "setup" ? $data - $latency + $margin : $latency - $data + $margin}]
                set edge [edge_name [[$end target_clk_edge] transition]]
                if {![dict exists $worst $edge] || $value > [dict get $worst $edge]} {
                    dict set worst $edge $value
                }
            }
            if {![dict size $worst]} {
                error "$port: no $kind path from a $transition at the pin"
            }
            dict for {edge value} $worst {
                set slew [get_property [get_ports $port] slew_${min_max}_$transition]
                set clock_slew [get_property [get_ports $clock] slew_${min_max}_$edge]
                add_row $port $clock $kind $edge $transition $value $slew $clock_slew 0
            }
        }
    }
}

# CLOCK TO OUTPUT
# The delay from the launching clock edge at its port to the output pin, late and early. Every such delay
# here is shorter than the clock's period, which places the launching edge. The views give their delays
# without the block's derates, for the chip puts its own on every arc, so the derates are taken off here.
unset_timing_derate
foreach {port clock} $outputs {
    set period [get_property [get_clocks $clock] period]
    set load [get_property [get_nets -of_objects [get_ports $port]] capacitance]
    foreach min_max {max min} kind {late early} {
        set delays {}
        foreach end [find_timing_paths -to [get_ports $port] -path_delay $min_max \
                         -group_path_count 100 -endpoint_path_count 16] {
            if {![regexp "\\s$clock (\[v^\])\\s" " [[$end path] tag] " -> mark]} {
                continue
            }
            set edge [edge_name $mark]
            set offset [expr {$edge eq "rise" ? 0.0 : $period / 2.0}]
            set arrival [expr {[ps [$end data_arrival_time]] - $offset}]
            set delay [expr {$arrival - floor($arrival / $period) * $period}]
            set key [list $edge [edge_name [$end end_transition]]]
            set better [expr {$kind eq "late" ? "max" : "min"}]
            dict set delays $key [expr {[dict exists $delays $key] ? [tcl::mathfunc::$better [dict get $delays $key] $delay] : $delay}]
        }
        if {![dict size $delays]} {
            error "$port: no $kind path from $clock"
        }
        dict for {key delay} $delays {
            lassign $key edge transition
            set clock_slew [get_property [get_ports $clock] slew_${min_max}_$edge]
            add_row $port $clock $kind $edge $transition $delay 0 $clock_slew $load
        }
    }
}

set handle [open $output_file w]
puts $handle "# corner $corner, parasitics [file tail $spef_file], layout [file join $layout_dir final.odb]"
puts $handle [join $rows \n]
close $handle
puts "Arcs: [llength $rows] rows in $output_file"
