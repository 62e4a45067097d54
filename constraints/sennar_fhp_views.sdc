# TIMING VIEWS
# The block's Liberty views are written from the functional constraints, with no driving cell on the clock
# ports, because a driving cell there adds its delay to every arc of a view. The ports file drives every
# input and the timer keeps a driving cell once it is set, so that file is read with set_driving_cell
# passed on to the data inputs alone.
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

source [file join [file dirname [info script]] sennar_fhp_func.sdc]

rename set_driving_cell {}
rename set_driving_cell_on_ports set_driving_cell
