# SHIFT TIMING VIEWS
# Written like the functional views, with no driving cell on the clock ports. The scan enable is left free
# and given the tester budget against every clock, so that the views carry its arcs.
set view_clock_ports {core_clk tx_clk rx_fclk0 rx_fclk1 rx_fclk2 rx_fclk3}

rename set_driving_cell set_driving_cell_on_ports
proc set_driving_cell {args} {
    set data_ports {}
    foreach port [lindex $args end] {
        if {[get_full_name $port] ni $::view_clock_ports} {
            lappend data_ports [get_full_name $port]
        }
    }
    set_driving_cell_on_ports {*}[lrange $args 0 end-1] [get_ports $data_ports]
}
rename set_case_analysis set_case_analysis_on_pins
proc set_case_analysis {value pins} {
    if {[get_full_name $pins] ne "scan_en"} {
        set_case_analysis_on_pins $value $pins
    }
}

source [file join [file dirname [info script]] sennar_fhp_shift.sdc]

rename set_driving_cell {}
rename set_driving_cell_on_ports set_driving_cell
rename set_case_analysis {}
rename set_case_analysis_on_pins set_case_analysis

foreach clock [lsort [array names tester]] {
    set_input_delay {*}$tester($clock) -max $tester_delay -add_delay [get_ports scan_en]
    set_input_delay {*}$tester($clock) -min 0 -add_delay [get_ports scan_en]
}
