source [file join [file dirname [info script]] .. flow settings.tcl]

# INPUTS
set netlist_file [setting_from_env POWER_NETLIST [file join $project_dir build route final.v]]
set spef_file $::env(POWER_SPEF)
set sdc_file $::env(POWER_SDC)
set activity_file $::env(POWER_ACTIVITY)
set report_file $::env(POWER_REPORT)
set pin_activity_file [file join [file dirname $report_file] pins.saif]
set min_annotated 95.0                 ;# percent of the netlist's pins

# TYPICAL LIBRARIES
foreach lib [lmap lib $slow_liberty_files {string map {_SS_ _TT_} $lib}] {
    read_liberty $lib
}

read_verilog $netlist_file
link_design $design_name

# CONSTRAINTS AND PARASITICS
# The tree is built, so clocks are propagated. Ideal clocks would give the tree's pins a zero slew and
# understate the internal power of its buffers.
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef $spef_file
report_parasitic_annotation

# ACTIVITY ON PINS
# The simulator writes the flat netlist's activity by net, and read_saif matches only the pins of the
# instances that a scope names. Each net's states are therefore written again on every pin of the net.
proc saif_name {name} {
    regsub -all {([^A-Za-z0-9_])} $name {\\\1}
}

proc pin_activity {in_file out_file} {
    set duration ""
    set by_instance {}
    set port_lines {}
    set nets 0
    set missing {}
    set handle [open $in_file]
    set depth 0
    while {[gets $handle line] >= 0} {
        if {[regexp {^\(DURATION ([0-9]+)\)} $line -> duration]} {
            continue
        }
        if {[regexp {^\(INSTANCE } $line]} {
            incr depth
            continue
        }
        # Nets of the netlist's top only. The SRAM models' own scopes follow it and are left out.
        if {$depth != 2 || ![regexp {^\((\S+) (\(T0 .*\))\)$} $line -> saif_net states]} {
            continue
        }
        # An output port joined to an inner net by an assign keeps only the inner net's name, which has a
        # line of its own.
        set name [string map {\\ {}} $saif_net]
        set net [get_nets -quiet $name]
        set port [get_ports -quiet $name]
        if {[llength $port] == 1} {
            lappend port_lines "($saif_net $states)"
        }
        if {[llength $net] != 1} {
            if {[llength $port] != 1} {
                lappend missing $name
            }
            continue
        }
        incr nets
        foreach pin [get_pins -quiet -of_objects $net] {
            set instance [get_full_name [get_cells -of_objects $pin]]
            dict lappend by_instance $instance "([saif_name [get_property $pin lib_pin_name]] $states)"
        }
    }
    close $handle
    if {$duration eq "" || $nets == 0} {
        error "$in_file: no duration or no nets of the netlist"
    }
    if {[llength $missing] > 0} {
        error "$in_file: [llength $missing] nets not in the netlist, first [lindex $missing 0]"
    }

    set handle [open $out_file w]
    puts $handle "(SAIFILE\n(SAIFVERSION \"2.0\")\n(DIRECTION \"backward\")\n(DIVIDER / )\n(TIMESCALE 1 ps)"
    puts $handle "(DURATION $duration)\n(INSTANCE $::design_name\n(NET"
    puts $handle [join $port_lines \n]
    puts $handle ")"
    dict for {instance lines} $by_instance {
        puts $handle "(INSTANCE [saif_name $instance]\n(NET\n[join $lines \n]\n)\n)"
    }
    puts $handle ")\n)"
    close $handle
    puts "Activity of $nets nets written on the pins of [dict size $by_instance] instances"
    return $duration
}

set duration [pin_activity $activity_file $pin_activity_file]
read_saif -scope $design_name $pin_activity_file

# ANNOTATION SHARE
with_output_to_variable annotation { report_activity_annotation }
puts $annotation
set counts {}
foreach {- origin count} [regexp -all -inline -line {^\s*(\S+)\s+([0-9]+)\s*$} $annotation] {
    dict set counts $origin $count
}
if {![dict exists $counts saif] || ![dict exists $counts unannotated]} {
    error "report_activity_annotation gave no saif or unannotated count"
}
set annotated [expr {100.0 * [dict get $counts saif] / ([dict get $counts saif] + [dict get $counts unannotated])}]
if {$annotated < $min_annotated} {
    error [format "activity on %.1f%% of the pins, below %.0f%%" $annotated $min_annotated]
}

# POWER
set core_period [get_property [get_clocks core_clk] period]
with_output_to_variable report { report_power -digits 8 }
puts $report

set handle [open $report_file w]
puts $handle "core_clk period $core_period ps"
puts $handle "activity window $duration ps"
puts $handle "parasitics $spef_file"
puts $handle [format "activity annotated %.2f %%" $annotated]
foreach macro {fakeram7_2048x39 fakeram_256x64} {
    puts $handle "macro $macro [llength [get_cells -filter "ref_name == $macro" *]]"
}
puts $handle $report
close $handle
