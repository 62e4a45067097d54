source [file join [file dirname [info script]] corners.tcl]

# STAGE
# The clock-tree database is timed on placement estimates and the global-route one on its routes, as the
# stages time themselves. The repairs' extra hold uncertainty at the SRAM clock pins is left out.
set stage [setting_from_env SURVEY_STAGE cts]
set out_dir [setting_from_env SURVEY_OUT [file join $route_dir survey]]
file mkdir $out_dir
open_route_stage [file join $route_dir $stage.odb]
if {$stage eq "global_route"} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}
set setup_scene slow
set hold_scene fast
puts [format "Survey %s: setup WNS %.1f ps, hold WNS %.1f ps, all clocks" $stage \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]

# UNITS
# A register, gate or macro belongs to the RTL instance that holds it, by the first pattern that matches.
# Ports form a unit a bus.
set unit_patterns {
    {^u_downlink\.u_parser\.u_classify\.} classifier
    {^u_downlink\.u_parser\.} parser
    {^u_downlink\.u_reorder\.} reorder
    {^u_downlink\.u_playout\.} playout
    {^u_downlink\.} downlink
    {^u_ul_compress\.} compressor
    {^u_ul_packetizer\.} packetizer
    {^u_ul_framebuf\.} framebuf
    {^u_regs\.} registers
    {^u_counters\.} counters
    {^u_symtime\.} symtime
    {^u_rx_fifo\d\.} rx_fifo
    {^u_tx_fifo\d\.} tx_fifo
    {^u_rx_lane\d\.} rx_lane
    {^u_tx_lane\d\.} tx_lane
    {^u_underflow_sync\d\.} underflow_sync
    {^u_\w+_reset_sync\d?\.} reset_sync
}

proc unit_of {pin} {
    set name [get_full_name $pin]
    set slash [string last / $name]
    if {$slash < 0} {
        return "port [regsub {\[\d+\]$} $name {}]"
    }
    set inst [string map {\\ ""} [string range $name 0 [expr {$slash - 1}]]]
    set unit other
    foreach {pattern label} $::unit_patterns {
        if {[regexp $pattern $inst]} {
            set unit $label
            break
        }
    }
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $master]} {
        append unit " gate"
    } elseif {[string match fakeram* $master]} {
        append unit " sram"
    }
    return $unit
}

# STARTPOINTS
# Every register and macro clock pin and every input port that is no clock, sorted by unit.
set clock_ports {core_clk tx_clk rx_fclk0 rx_fclk1 rx_fclk2 rx_fclk3}
set starts [dict create]
foreach pin [all_registers -clock_pins] {
    dict lappend starts [unit_of $pin] $pin
}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*" *] -filter "name == clk"] {
    dict lappend starts [unit_of $pin] $pin
}
foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_ports} {
        dict lappend starts [unit_of $port] $port
    }
}
puts "Survey: [dict size $starts] start units"

# FAMILIES
# A path belongs to core_clk where it is launched or captured by core_clk. Its family is its start unit, end
# unit, kind of check and clocks, and each endpoint counts once in a family, by its worst path from that
# start unit.
proc clock_name {clock} {
    if {$clock eq "" || $clock eq "NULL"} {
        return none
    }
    return [get_name $clock]
}

proc check_kind {end launch capture} {
    if {[$end is_path_delay]} {
        return [expr {$launch ne "none" && $capture ne "none" ? "crossing" : "bound"}]
    }
    if {[$end is_gated_clock]} {
        return gating
    }
    if {[$end is_output_delay]} {
        return output
    }
    return check
}

proc survey_paths {delay scene path_file table_file} {
    set table [open $table_file w]
    puts $table [join {start_unit end_unit kind launch capture endpoints worst_ps violators startpoint endpoint
        launch_latency_ps capture_latency_ps crpr_ps} \t]
    set paths [open $path_file w]
    set rows 0
    dict for {unit pins} $::starts {
        set families [dict create]
        foreach end [find_timing_paths -from $pins -path_delay $delay -scenes $scene \
                -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
            set launch [clock_name [get_property $end startpoint_clock]]
            set capture [clock_name [get_property $end endpoint_clock]]
            if {$launch ne "core_clk" && $capture ne "core_clk"} {
                continue
            }
            set end_pin [get_property $end endpoint]
            set end_name [get_full_name $end_pin]
            set key [list $unit [unit_of $end_pin] [check_kind $end $launch $capture] $launch $capture]
            set slack [expr {[$end slack] * 1e12}]
            if {![dict exists $families $key]} {
                dict set families $key [dict create ends {} worst 1e30 end {}]
            }
            set family [dict get $families $key]
            if {![dict exists $family ends $end_name] || $slack < [dict get $family ends $end_name]} {
                dict set family ends $end_name $slack
            }
            if {$slack < [dict get $family worst]} {
                dict set family worst $slack
                dict set family end $end
            }
            dict set families $key $family
        }
        dict for {key family} $families {
            set end [dict get $family end]
            set start_pin [get_property $end startpoint]
            set end_pin [get_property $end endpoint]
            set slacks [dict values [dict get $family ends]]
            set violators 0
            foreach slack $slacks {
                if {$slack < 0} {
                    incr violators
                }
            }
            puts $table [join [concat $key [list [llength $slacks] [format %.1f [dict get $family worst]] \
                $violators [get_full_name $start_pin] [get_full_name $end_pin] \
                [format %.1f [expr {[$end source_clk_latency] * 1e12}]] \
                [format %.1f [expr {[$end target_clk_delay] * 1e12}]] \
                [format %.1f [expr {[$end check_crpr] * 1e12}]]]] \t]
            incr rows
            puts $paths "FAMILY [join $key |]"
            with_output_to_variable text [list report_checks -from $start_pin -to $end_pin \
                -path_delay $delay -scenes $scene -format full_clock_expanded -digits 1]
            puts $paths $text
        }
    }
    close $table
    close $paths
    puts "Survey: $rows families of $delay paths at $scene"
    if {$rows == 0} {
        error "no core_clk paths found at $scene"
    }
}

survey_paths max $setup_scene [file join $out_dir ${stage}_setup_paths.rpt] [file join $out_dir ${stage}_setup.tsv]
survey_paths min $hold_scene [file join $out_dir ${stage}_hold_paths.rpt] [file join $out_dir ${stage}_hold.tsv]

# NAMED REGISTERS
# The worst setup path into each group of parser registers, whatever unit it starts in.
set named_registers {
    size_check {u_downlink.u_parser.bad_size$*}
    range_check {u_downlink.u_parser.bad_range$*}
    header_check {u_downlink.u_parser.header_bad$*}
    class_result {u_downlink.u_parser.u_classify.early$* u_downlink.u_parser.u_classify.ontime$*
        u_downlink.u_parser.u_classify.late$*}
    class_distance {u_downlink.u_parser.u_classify.distance_*}
    class_lateness {u_downlink.u_parser.u_classify.remaining_* u_downlink.u_parser.u_classify.late_one*
        u_downlink.u_parser.u_classify.late_two*}
    class_index {u_downlink.u_parser.u_classify.now_* u_downlink.u_parser.u_classify.packet_*}
}

set named [open [file join $out_dir ${stage}_named.tsv] w]
set named_paths [open [file join $out_dir ${stage}_named_paths.rpt] w]
puts $named [join {name registers start_unit end_unit worst_ps startpoint endpoint} \t]
foreach {name patterns} $named_registers {
    set cells [get_cells $patterns]
    if {[llength $cells] == 0} {
        error "$name: no registers match $patterns"
    }
    set worst ""
    foreach end [find_timing_paths -to $cells -path_delay max -scenes $setup_scene -group_path_count 1 \
            -endpoint_path_count 1 -sort_by_slack] {
        if {$worst eq "" || [$end slack] < [$worst slack]} {
            set worst $end
        }
    }
    if {$worst eq ""} {
        error "$name: no setup path found"
    }
    set start_pin [get_property $worst startpoint]
    set end_pin [get_property $worst endpoint]
    puts $named [join [list $name [llength $cells] [unit_of $start_pin] [unit_of $end_pin] \
        [format %.1f [expr {[$worst slack] * 1e12}]] [get_full_name $start_pin] [get_full_name $end_pin]] \t]
    puts $named_paths "NAMED $name"
    with_output_to_variable text [list report_checks -from $start_pin -to $end_pin -path_delay max \
        -scenes $setup_scene -format full_clock_expanded -digits 1]
    puts $named_paths $text
}
close $named
close $named_paths

# CLOCK TREE
# Each core_clk register's rising clock arrival at each corner, early and late, derates included. Macros
# and clock gates are left out as in the clock tree check.
proc register_arrival {pin scene} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    set at [string first "(core_clk ^) r " $text]
    if {$at < 0 || [scan [string range $text [expr {$at + 15}] end] %f:%f early late] != 2} {
        error "no core_clk arrival at [get_full_name $pin] in $scene"
    }
    return [list $early $late]
}

set clocks [open [file join $out_dir ${stage}_clocks.tsv] w]
puts $clocks [join {scene registers earliest_ps latest_ps middle_spread_ps earliest_pin latest_pin} \t]
foreach scene [list $setup_scene $hold_scene] {
    set earliest 1e30
    set latest -1e30
    set low 1e30
    set high -1e30
    set count 0
    foreach pin [all_registers -rise_clock [get_clocks core_clk] -edge_triggered -clock_pins] {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match fakeram* $master] || [string match ICG* $master]} {
            continue
        }
        lassign [register_arrival $pin $scene] early late
        if {$early < $earliest} {
            set earliest $early
            set earliest_pin [get_full_name $pin]
        }
        if {$late > $latest} {
            set latest $late
            set latest_pin [get_full_name $pin]
        }
        set middle [expr {($early + $late) / 2.0}]
        set low [expr {min($low, $middle)}]
        set high [expr {max($high, $middle)}]
        incr count
    }
    puts $clocks [join [list $scene $count [format %.1f $earliest] [format %.1f $latest] \
        [format %.1f [expr {$high - $low}]] $earliest_pin $latest_pin] \t]
    with_output_to_variable text [list report_clock_latency -clock core_clk -scenes $scene -digits 1]
    puts "CLOCK LATENCY $scene\n$text"
}
close $clocks
puts "Survey $stage: done"
