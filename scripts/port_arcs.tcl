source [file join [file dirname [info script]] .. flow settings.tcl]

# INPUTS
# The block session reads the routed layout with its parasitics; the chip session reads a top that holds the
# block as its Liberty view. Both time every port of the list from the same constraints.
set session [setting_from_env ARCS_SESSION block]
set arcs_mode [setting_from_env ARCS_MODE func]
set corner [setting_from_env ARCS_CORNER SS]
set sweep [setting_from_env ARCS_SWEEP check]
set ports_file [setting_from_env ARCS_PORTS ""]
set output_file [setting_from_env ARCS_OUTPUT arcs_${session}_${arcs_mode}_$corner.tsv]
if {$ports_file eq ""} {
    error "ARCS_PORTS names no port list"
}

foreach lib $slow_liberty_files {
    read_liberty [string map [list _SS_ _${corner}_] $lib]
}
if {$session eq "block"} {
    set layout_dir [setting_from_env HANDOFF_LAYOUT [file join $project_dir build route]]
    set spef_file [setting_from_env ARCS_SPEF ""]
    if {$spef_file eq ""} {
        error "ARCS_SPEF names no parasitics"
    }
    set def_file [setting_from_env ARCS_DEF ""]
    if {$def_file ne ""} {
        foreach lef $lef_files {
            read_lef $lef
        }
        read_def $def_file
        set source "layout $def_file, parasitics [file tail $spef_file]"
    } else {
        read_db [file join $layout_dir final.odb]
        set source "layout [file join $layout_dir final.odb], parasitics [file tail $spef_file]"
    }
} else {
    set view_file [setting_from_env ARCS_VIEW ""]
    set chip_netlist [setting_from_env ARCS_NETLIST ""]
    if {$view_file eq "" || $chip_netlist eq ""} {
        error "ARCS_VIEW and ARCS_NETLIST name the view and the chip top"
    }
    read_liberty $view_file
    read_verilog $chip_netlist
    link_design sennar_fhp_chip
    set source "view [file tail $view_file]"
}
set timer_settings [setting_from_env ARCS_TIMER_SETTINGS ""]
if {$timer_settings ne ""} {
    source $timer_settings
}
set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] view_arcs.sdc]
set_propagated_clock [all_clocks]
if {$session eq "block"} {
    read_spef $spef_file
}

# PORT LIST
# An output's combinational arcs name their input pins, and each such pair is timed from pin to pin.
set inputs {}
set outputs {}
set through_pairs {}
set handle [open $ports_file]
while {[gets $handle line] >= 0} {
    if {[string match "#*" $line] || $line eq ""} {
        continue
    }
    lassign [split $line \t] port direction clocks arcs
    set ::view_arcs($port) [split $arcs ,]
    foreach arc $::view_arcs($port) {
        lassign [split $arc /] related kind
        if {[string match through_* $kind] && [lsearch -exact $::through_pairs [list $related $port]] < 0} {
            lappend ::through_pairs [list $related $port]
        }
    }
    if {$direction eq "input"} {
        lappend inputs $port [split $clocks ,]
    } elseif {$direction eq "output"} {
        lappend outputs $port [split $clocks ,]
    } else {
        error "$ports_file: $port has direction $direction"
    }
}
close $handle

# Each data pin is launched at zero by its own clocks, so that a path's arrival counts from the driver's input.
foreach {port clocks} $inputs {
    foreach clock $clocks {
        set_input_delay 0 -clock $clock -add_delay [get_ports $port]
    }
}
foreach {port clocks} $outputs {
    foreach clock $clocks {
        set_output_delay 0 -clock $clock -add_delay [get_ports $port]
    }
}

# SWEEPS
if {$sweep eq "tables"} {
    set clock_slews {0 10 20 40 80 160 320}
    set input_loads {0 5 10 20 40 80 160}
    set output_loads {0.5 1 2 4 8 16 32 64}
} else {
    set clock_slews {0}
    set input_loads {0}
    set output_loads [list $arcs_load]
}

proc ps {seconds} {
    return [format %.3f [expr {$seconds * 1e12}]]
}

proc edge_name {transition} {
    return [expr {$transition in {^ rise} ? "rise" : "fall"}]
}

set rows {}
proc add_row {args} {
    if {[llength $args] == 10} {
        lappend args 0
    }
    lappend ::rows [join $args \t]
}

# The arrival at the first point and at the end of a path, counted from its launching edge, so that a later
# edge taken for hold drops out. The router's path points count from that edge. Sign-off's timer counts
# from time zero, and the edge is a whole number of the launching clock's periods before the first point.
proc launch_arrivals {end} {
    if {![catch {$end points} points]} {
        return [list [[lindex $points 0] arrival] [[lindex $points end] arrival]]
    }
    set path [$end path]
    set first [[$path start_path] arrival]
    set launch 0.0
    foreach clock [all_clocks] {
        if {[string first " [get_name $clock] " " [$path tag] "] >= 0} {
            set period [expr {[get_property $clock period] * 1e-12}]
            set launch [expr {floor($first / $period + 1e-9) * $period}]
            break
        }
    }
    return [list [expr {$first - $launch}] [expr {[$path arrival] - $launch}]]
}

# INPUT ARCS
# Setup is the data arrival from the driver's input less the capturing register's clock latency plus its setup
# time; hold is the latency less the early arrival plus the hold time. In the chip session the latency is zero
# and the view's table gives the setup or hold time.
proc input_arcs {clock_slew load} {
    foreach {port clocks} $::inputs {
        foreach min_max {max min} kind {setup hold} {
            foreach transition {rise fall} {
                set worst {}
                foreach end [find_timing_paths -${transition}_from [get_ports $port] -path_delay $min_max \
                                 -group_path_count 1000 -endpoint_path_count 4] {
                    set clock [get_name [$end target_clk]]
                    if {$clock ni $clocks || ![$end is_check]} {
                        continue
                    }
                    lassign [launch_arrivals $end] pin_arrival data
                    set value [expr {$kind eq "setup" ? $data - [$end target_clk_delay] + [$end margin]
                                                      : [$end target_clk_delay] - $data + [$end margin]}]
                    set key [list $clock [edge_name [[$end target_clk_edge] transition]]]
                    if {![dict exists $worst $key] || $value > [lindex [dict get $worst $key] 0]} {
                        dict set worst $key [list $value $pin_arrival]
                    }
                }
                set slew [get_property [get_ports $port] slew_${min_max}_$transition]
                dict for {key found} $worst {
                    lassign $key clock edge
                    if {"$clock/$kind/$edge" ni $::view_arcs($port)} {
                        continue
                    }
                    lassign $found value pin_arrival
                    add_row $port $clock $kind $edge $transition $clock_slew $load [ps $value] [ps $pin_arrival] [format %.3f $slew]
                }
            }
        }
    }
}

# OUTPUT ARCS
# The delay from the launching clock edge at its pin to the output pin, late and early, placed within one
# period of that edge. Paths from an input pin belong to the combinational arcs below. The reset-gated
# outputs have many such paths, one for each clock of the reset pin, so enough paths are asked for that both
# edges of the output flops are among them at every load.
proc output_arcs {clock_slew load} {
    foreach {port clocks} $::outputs {
        foreach min_max {max min} kind {late early} {
            set delays {}
            foreach end [find_timing_paths -to [get_ports $port] -path_delay $min_max \
                             -group_path_count 200 -endpoint_path_count 128] {
                set found 0
                foreach clock $clocks {
                    if {[regexp "\\s$clock (\[v^\])\\s" " [[$end path] tag] " -> mark]} {
                        set found 1
                        break
                    }
                }
                if {!$found || [get_property [get_property $end startpoint] is_port]} {
                    continue
                }
                set period [get_property [get_clocks $clock] period]
                set edge [edge_name $mark]
                set offset [expr {$edge eq "rise" ? 0.0 : $period / 2.0}]
                set arrival [expr {[$end data_arrival_time] * 1e12 - $offset}]
                set delay [expr {$arrival - floor($arrival / $period) * $period}]
                set key [list $clock $edge [edge_name [$end end_transition]]]
                set better [expr {$kind eq "late" ? "max" : "min"}]
                if {[dict exists $delays $key]} {
                    set delay [tcl::mathfunc::$better [dict get $delays $key] $delay]
                }
                dict set delays $key $delay
            }
            dict for {key delay} $delays {
                lassign $key clock edge transition
                if {"$clock/$kind/$edge" ni $::view_arcs($port)} {
                    continue
                }
                set slew [get_property [get_ports $port] slew_${min_max}_$transition]
                add_row $port $clock $kind $edge $transition $clock_slew $load [format %.3f $delay] 0 [format %.3f $slew]
            }
        }
    }
}

# COMBINATIONAL ARCS
# The delay from the driver's input to the output pin, late and early for each input edge, counted from the
# launching edge so that the input's clocks drop out. The timers place the input wire's delay on either side
# of the port, so the driver is kept in and the rewrite takes the chip's driver delay off. The chip wire on
# the input (input_load) sets the slew at the pin, and the chip session's driver rows give that slew and
# delay for the view.
proc through_arcs {input_load load} {
    foreach pair $::through_pairs {
        lassign $pair input port
        foreach min_max {max min} kind {through_late through_early} {
            foreach transition {rise fall} {
                if {"$input/$kind/$transition" ni $::view_arcs($port)} {
                    continue
                }
                set delays {}
                foreach end [find_timing_paths -${transition}_from [get_ports $input] -to [get_ports $port] \
                                 -path_delay $min_max -group_path_count 100 -endpoint_path_count 16] {
                    lassign [launch_arrivals $end] pin_arrival arrival
                    set delay [expr {$arrival * 1e12}]
                    set key [edge_name [$end end_transition]]
                    set better [expr {$kind eq "through_late" ? "max" : "min"}]
                    if {[dict exists $delays $key]} {
                        set delay [tcl::mathfunc::$better [dict get $delays $key] $delay]
                    }
                    dict set delays $key $delay
                }
                if {[dict size $delays] == 0} {
                    error "no path from $input to $port"
                }
                dict for {pin_edge delay} $delays {
                    set slew [get_property [get_ports $port] slew_${min_max}_$pin_edge]
                    add_row $port $input $kind $transition $pin_edge 0 $load [format %.3f $delay] 0 [format %.3f $slew] $input_load
                }
            }
        }
    }
}

# The chip's driver at each input of a combinational arc: arrival and slew at the pin, early and late.
proc through_drivers {load} {
    foreach input [lsort -unique [lmap pair $::through_pairs {lindex $pair 0}]] {
        foreach min_max {max min} {
            foreach transition {rise fall} {
                set path [lindex [find_timing_paths -${transition}_from [get_ports $input] -path_delay $min_max \
                                      -group_path_count 1 -endpoint_path_count 1] 0]
                if {$path eq ""} {
                    error "no path from $input"
                }
                lassign [launch_arrivals $path] pin_arrival
                set slew [get_property [get_ports $input] slew_${min_max}_$transition]
                add_row $input - driver $min_max $transition 0 $load 0 [ps $pin_arrival] [format %.3f $slew] $load
            }
        }
    }
}

set input_ports [get_ports [dict keys $inputs]]
set output_ports [get_ports [dict keys $outputs]]
set clock_ports [get_ports $arcs_clock_ports]

# The chip session needs only its drivers' delays and slews, which the clock's slew does not change.
if {$session eq "chip" && $sweep eq "tables"} {
    set clock_slews {0}
}
foreach clock_slew $clock_slews {
    set_input_transition $clock_slew $clock_ports
    foreach load $input_loads {
        set_load -pin_load $load $input_ports
        input_arcs $clock_slew $load
    }
}
set_load -pin_load 0 $input_ports

# The views give their delays without the block's derates, because the chip puts its own on every arc.
if {$sweep eq "tables"} {
    unset_timing_derate
}
if {$session eq "chip" && $sweep eq "tables"} {
    foreach load $input_loads {
        set_load -pin_load $load $input_ports
        through_drivers $load
    }
    set_load -pin_load 0 $input_ports
}
if {!($session eq "chip" && $sweep eq "tables")} {
    foreach clock_slew $clock_slews {
        set_input_transition $clock_slew $clock_ports
        foreach load $output_loads {
            set_load $load $output_ports
            output_arcs $clock_slew $load
        }
    }
    foreach input_load $input_loads {
        set_load -pin_load $input_load $input_ports
        foreach load $output_loads {
            set_load $load $output_ports
            through_arcs $input_load $load
        }
    }
    set_load -pin_load 0 $input_ports
}

# CLOCK TREES
# The earliest and latest clock arrival at the block's sinks, without derates, as the views' clock tree paths
# give them. Only the block session times the tree.
if {$session eq "block" && $sweep eq "check"} {
    unset_timing_derate
    foreach clock $arcs_clock_ports {
        sta::redirect_string_begin
        report_clock_latency -clock $clock
        set report [sta::redirect_string_end]
        set latencies [regexp -all -inline {\n\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency} $report]
        if {[llength $latencies] != 6} {
            error "$clock: no rising and falling latency in report_clock_latency"
        }
        foreach {line early late} $latencies edge {rise fall} {
            add_row $clock $clock tree_min $edge $edge 0 0 [format %.3f $early] 0 0
            add_row $clock $clock tree_max $edge $edge 0 0 [format %.3f $late] 0 0
        }
    }
}

set handle [open $output_file w]
puts $handle "# $session session, mode $arcs_mode, corner $corner, sweep $sweep, $source"
puts $handle [join {port clock kind edge pin_edge clock_slew load value pin_arrival pin_slew input_load} \t]
puts $handle [join $rows \n]
close $handle
puts "Arcs: [llength $rows] rows in $output_file"
