source [file join [file dirname [info script]] power.tcl]

# CLOCK BRANCH OF THE GATE
# The gate's output is followed through the buffers and inverters of its tree to the registers it clocks. Any
# other load stops the script, so that no part of the branch is left out unseen.
set gate_name $::env(POWER_GATE)
set gate [get_cells -quiet $gate_name]
if {[llength $gate] != 1} {
    error "no clock gate $gate_name in the netlist"
}
set gate_net [get_nets -of_objects [get_pins -of_objects $gate -filter "direction == output"]]

set clock_cells [list $gate]
set registers {}
set front [list $gate_net]
while {[llength $front] > 0} {
    set next {}
    foreach net $front {
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $pin]
            set lib_cell [get_lib_cells -of_objects $cell]
            if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
                lappend clock_cells $cell
                lappend next [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
            } elseif {[get_property $lib_cell is_sequential]} {
                lappend registers $cell
            } else {
                error "[get_full_name $pin] on the branch of $gate_name is neither a buffer nor a register"
            }
        }
    }
    set front $next
}
if {[llength $registers] == 0} {
    error "the branch of $gate_name reaches no register"
}

# POWER OF THE BRANCH
proc branch_power {cells} {
    with_output_to_variable text { report_power -instances $cells -digits 8 }
    set sums {0.0 0.0 0.0 0.0}
    set count 0
    set number {[-+]?[0-9.]+(?:[eE][-+]?[0-9]+)?}
    foreach line [split $text \n] {
        if {[regexp "^\\s*($number)\\s+($number)\\s+($number)\\s+($number)\\s+\\S+\\s*$" $line -> internal switching leakage total]} {
            set sums [lmap sum $sums value [list $internal $switching $leakage $total] {expr {$sum + $value}}]
            incr count
        }
    }
    if {$count != [llength $cells]} {
        error "report_power -instances gave $count lines for [llength $cells] cells"
    }
    return [join [lmap value $sums {format %.8e $value}]]
}

set handle [open $report_file a]
puts $handle "parser branch gate $gate_name net [get_full_name $gate_net]"
puts $handle "parser branch cells clock [llength $clock_cells] registers [llength $registers]"
puts $handle "parser branch clock [branch_power $clock_cells]"
puts $handle "parser branch registers [branch_power $registers]"
puts $handle "end of report"
close $handle
puts "Branch of $gate_name: [llength $clock_cells] clock cells, [llength $registers] registers"
