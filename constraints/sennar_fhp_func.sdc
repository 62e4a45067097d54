# CLOCKS
set core_period 800.0
set lane_period 2034.6
source [file join [file dirname [info script]] sennar_fhp_clocks.sdc]

# MODE
# Functional mode holds the scan enable and the test mode low, which selects the functional D inputs, opens
# the clock gates by their enables alone and routes every reset through its synchroniser.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# PORTS
set scan_delay 280.0
source [file join [file dirname [info script]] sennar_fhp_ports.sdc]

# RECEIVE LANES
# Data and frame bits are stable from 260 ps before to 260 ps after every rx_fclk<lane> edge at the pins, so
# data launched on one edge is valid half a period less 260 ps later and holds 260 ps past the next edge.
set rx_valid_after [expr {$lane_period / 2 - 260.0}]
foreach lane {0 1 2 3} {
    set pins [get_ports "rx_d${lane}[*] rx_frm$lane"]
    set_input_delay -clock rx_fclk$lane -max $rx_valid_after $pins
    set_input_delay -clock rx_fclk$lane -min 260 $pins
    set_input_delay -clock rx_fclk$lane -clock_fall -max $rx_valid_after $pins -add_delay
    set_input_delay -clock rx_fclk$lane -clock_fall -min 260 $pins -add_delay
}

# TRANSMIT LANES
# Every data and frame pin must switch within 100 ps of its forwarded clock pin.
foreach lane {0 1 2 3} {
    set pins [get_ports "tx_d${lane}[*] tx_frm$lane"]
    set_output_delay -clock tx_fclk$lane -max -100 $pins
    set_output_delay -clock tx_fclk$lane -min 100 $pins
    set_output_delay -clock tx_fclk$lane -clock_fall -max -100 $pins -add_delay
    set_output_delay -clock tx_fclk$lane -clock_fall -min 100 $pins -add_delay
    # The pins are edge-aligned with the forwarded clock, so data launched by a tx_clk edge is compared with the
    # same edge of tx_fclk for setup and for hold, never with the next one. The testbench asserts this on every
    # lane: the data pins move only at the tx_clk edges that the forwarded clock follows.
    set_multicycle_path 0 -setup -to $pins
    set_multicycle_path -1 -hold -to $pins
    # A nibble launched on the rising edge of tx_clk belongs to the rising edge of the forwarded clock and one
    # launched on the falling edge to its falling edge, so the opposite pairs are not real checks.
    set_false_path -rise_from [get_clocks tx_clk] -fall_to [get_clocks tx_fclk$lane]
    set_false_path -fall_from [get_clocks tx_clk] -rise_to [get_clocks tx_fclk$lane]
    # The gate at each pin holds it low in transmit reset. Its reset input rises only at a tx_clk edge where
    # both flops of the pin hold the same level, so the pin does not move with it, and the path from the
    # synchroniser through the gate is not a real check. The directed transmit reset runs assert the equal
    # flops at every release.
    set_false_path -from [get_cells u_tx_reset_sync.sync_q*] -to $pins
}

# The pin gates take the output of the transmit reset synchroniser, a flop on tx_clk, and the timer would also
# trace the forwarded clocks through it. They come from the output flops alone, so tx_clk stops there.
set_sense -type clock -stop_propagation [get_pins u_tx_reset_sync.sync_q*/Q*]

# MAC STREAMS
set core_outside [at_mean_arrival core_clk]
set mac_inputs [get_ports {dl_axis_tdata[*] dl_axis_tkeep[*] dl_axis_tlast dl_axis_tvalid ul_axis_tready}]
set mac_outputs [get_ports {ul_axis_tdata[*] ul_axis_tkeep[*] ul_axis_tlast ul_axis_tvalid dl_axis_tready}]
set_input_delay {*}$core_outside -max 380 $mac_inputs
set_input_delay {*}$core_outside -min 0 $mac_inputs
set_output_delay {*}$core_outside -max 420 $mac_outputs
set_output_delay {*}$core_outside -min 0 $mac_outputs

# SYMBOL TIME
set tx_outside [at_mean_arrival tx_clk]
set symbol_inputs [get_ports {sym_strobe sym_time[*]}]
set_input_delay {*}$tx_outside -max 900 $symbol_inputs
set_input_delay {*}$tx_outside -min 0 $symbol_inputs
