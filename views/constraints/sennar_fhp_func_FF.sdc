# written by make handoff from the routed layout whose final.def has sha256 0a3ba2a270c8e88135d20c94e6a4d4b038c706d9a50e86c3807e8242b550a557
# sennar_fhp in mode func at corner FF, for reading alone: it sources nothing. Written by
# scripts/handoff_sdc.py from constraints/sennar_fhp_func.sdc and the files that it sources.

# CLOCKS
set core_period 800.0
set lane_period 2034.6

# PRIMARY CLOCKS
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name tx_clk -period $lane_period [get_ports tx_clk]
foreach lane {0 1 2 3} {
    create_clock -name rx_fclk$lane -period $lane_period [get_ports rx_fclk$lane]
}

# FORWARDED TRANSMIT CLOCKS
# Each tx_fclk<lane> port is driven by a pair of output-stage flops on tx_clk that toggle like the clock, built
# like the data pins' pairs, so the generated clock follows tx_clk through those flops to its port. The edges
# are listed instead of a divide by one, because only then does the timer take the rising edge through the
# rising-edge flop and the falling edge through the falling-edge flop, and not the earlier of the two.
foreach lane {0 1 2 3} {
    create_generated_clock -name tx_fclk$lane -source [get_ports tx_clk] -edges {1 2 3} [get_ports tx_fclk$lane]
}

# UNCERTAINTY
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 60 [get_clocks {tx_clk rx_fclk* tx_fclk*}]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The SRAM macros have a typical view only, so their own delays get 10% either way at every corner.
set sram_cells [get_lib_cells {*/fakeram7_2048x39 */fakeram_256x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# CROSSINGS
# Every crossing between core_clk and a lane clock goes through a Gray-pointer FIFO, a toggle or a reset-state
# synchroniser, or carries a static setting. The clocks are unrelated, so each direction is bounded by one
# core_clk period from launch to capture without clock latency, which keeps the bits of a Gray pointer within
# one capture cycle of each other, and hold is not checked.
foreach lane_clock {tx_clk rx_fclk0 rx_fclk1 rx_fclk2 rx_fclk3} {
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks $lane_clock] -to [get_clocks core_clk]
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks $lane_clock]
    set_false_path -hold -from [get_clocks $lane_clock] -to [get_clocks core_clk]
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks $lane_clock]
}

# MODE
# Functional mode holds the scan enable and the test mode low, which selects the functional D inputs, opens
# the clock gates by their enables alone and routes every reset through its synchroniser.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# PORTS
set scan_delay 280.0

# CLOCK ARRIVAL
# Port budgets count from the clock arrival at one register a clock, the one that sign-off run refs-01
# chose nearest the mean arrival at FF. The clocks are propagated, because a budget only holds with the
# arrival of the tree at that register. Timed flat in the chip, each pin takes the block's instance path.
set_propagated_clock [all_clocks]

proc sennar_fhp_clock_reference {clock} {
    set registers {
        core_clk {u_ul_compress.fetch_data[110]$_DFFE_PP_/CLK}
        rx_fclk0 {u_rx_fifo0.storage[240]$_DFF_P_/CLK}
        rx_fclk1 {u_rx_fifo1.storage[110]$_DFF_P_/CLK}
        rx_fclk2 {u_rx_fifo2.storage[42]$_DFF_P_/CLK}
        rx_fclk3 {u_rx_lane3.pair_early[0]$_DFF_P_/CLK}
        tx_clk   {u_tx_lane3.nibbles[34]$_DFF_P_/CLK}
    }
    return [list -clock $clock -reference_pin [get_pins [dict get $registers $clock]]]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# REGISTER PORT
# The register port is a four-phase handshake with no clock. reg_req passes a two-flop synchroniser, and the
# address, write flag and data are held by the outside until reg_ack, so one core_clk period bounds their
# wires and hold is not checked.
set register_inputs [get_ports {reg_req reg_wr reg_addr[*] reg_wdata[*]}]
set_max_delay $core_period -ignore_clock_latency -from $register_inputs
set_false_path -hold -from $register_inputs
# reg_rdata is held while reg_ack is high and the outside synchronises reg_ack, so one core_clk period bounds
# both and hold is not checked.
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_max_delay $core_period -ignore_clock_latency -to $register_outputs
set_false_path -hold -to $register_outputs

# RESETS
# Each reset port asserts its domain at once and is released through that domain's own reset synchroniser,
# so its wire is bounded by one period of the domain that it resets and removal is not checked.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
set lane_resets [get_ports {tx_rst_n rx_rst_n0 rx_rst_n1 rx_rst_n2 rx_rst_n3}]
set_max_delay $lane_period -ignore_clock_latency -from $lane_resets
set_false_path -hold -from [get_ports {core_rst_n tx_rst_n rx_rst_n0 rx_rst_n1 rx_rst_n2 rx_rst_n3}]

# SCAN
# Chains 0 to 9 hold core_clk flops, 10 and 11 tx_clk flops, and 12 to 15 those of rx_fclk0 to rx_fclk3.
set scan_clocks {core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk
                 tx_clk tx_clk rx_fclk0 rx_fclk1 rx_fclk2 rx_fclk3}
foreach clock [lsort -unique $scan_clocks] {
    set tester($clock) [sennar_fhp_clock_reference $clock]
}
set chain 0
foreach clock $scan_clocks {
    set_input_delay {*}$tester($clock) -max $scan_delay [get_ports "scan_in[$chain]"]
    set_input_delay {*}$tester($clock) -min 0 [get_ports "scan_in[$chain]"]
    set_output_delay {*}$tester($clock) -max $scan_delay [get_ports "scan_out[$chain]"]
    set_output_delay {*}$tester($clock) -min 0 [get_ports "scan_out[$chain]"]
    incr chain
}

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
    # The pins are edge-aligned with the forwarded clock. Setup is checked at the next tx_fclk edge, one period
    # after the edge that the pins align to, so the late budget is that period less 100 ps, and hold at the
    # edge itself. This is the window of the block's constraints, there written as multicycles of 0 and -1.
    set_output_delay -clock tx_fclk$lane -max [expr {$lane_period - 100}] $pins
    set_output_delay -clock tx_fclk$lane -min 100 $pins
    set_output_delay -clock tx_fclk$lane -clock_fall -max [expr {$lane_period - 100}] $pins -add_delay
    set_output_delay -clock tx_fclk$lane -clock_fall -min 100 $pins -add_delay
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
set core_outside [sennar_fhp_clock_reference core_clk]
set mac_inputs [get_ports {dl_axis_tdata[*] dl_axis_tkeep[*] dl_axis_tlast dl_axis_tvalid ul_axis_tready}]
set mac_outputs [get_ports {ul_axis_tdata[*] ul_axis_tkeep[*] ul_axis_tlast ul_axis_tvalid dl_axis_tready}]
set_input_delay {*}$core_outside -max 380 $mac_inputs
set_input_delay {*}$core_outside -min 0 $mac_inputs
set_output_delay {*}$core_outside -max 420 $mac_outputs
set_output_delay {*}$core_outside -min 0 $mac_outputs

# SYMBOL TIME
set tx_outside [sennar_fhp_clock_reference tx_clk]
set symbol_inputs [get_ports {sym_strobe sym_time[*]}]
set_input_delay {*}$tx_outside -max 900 $symbol_inputs
set_input_delay {*}$tx_outside -min 0 $symbol_inputs
