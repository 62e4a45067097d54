# CLOCKS
# The tester drives every clock port at 100 MHz during scan shift.
set core_period 10000.0
set lane_period 10000.0
source [file join [file dirname [info script]] sennar_fhp_clocks.sdc]

# MODE
# Shift mode holds the scan enable and the test mode high, which selects the scan inputs of every scan flop,
# opens every clock gate and takes each reset straight from its port.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# PORTS
set tester_delay 3000.0
set scan_delay $tester_delay
source [file join [file dirname [info script]] sennar_fhp_ports.sdc]

# FUNCTIONAL PINS
# Flops off the chains still capture the lane pins while the tester shifts, so every functional pin keeps a
# tester budget against its own clock.
set pin_groups [dict create \
    core_clk {dl_axis_tdata[*] dl_axis_tkeep[*] dl_axis_tlast dl_axis_tvalid ul_axis_tready} \
    tx_clk {sym_strobe sym_time[*]} \
    rx_fclk0 {rx_d0[*] rx_frm0} \
    rx_fclk1 {rx_d1[*] rx_frm1} \
    rx_fclk2 {rx_d2[*] rx_frm2} \
    rx_fclk3 {rx_d3[*] rx_frm3}]
dict for {clock names} $pin_groups {
    set_input_delay {*}$tester($clock) -max $tester_delay [get_ports $names]
    set_input_delay {*}$tester($clock) -min 0 [get_ports $names]
}
set mac_outputs [get_ports {ul_axis_tdata[*] ul_axis_tkeep[*] ul_axis_tlast ul_axis_tvalid dl_axis_tready}]
set_output_delay {*}$tester(core_clk) -max $tester_delay $mac_outputs
set_output_delay {*}$tester(core_clk) -min 0 $mac_outputs
set lane_outputs [get_ports {tx_d0[*] tx_d1[*] tx_d2[*] tx_d3[*] tx_frm0 tx_frm1 tx_frm2 tx_frm3}]
set_output_delay {*}$tester(tx_clk) -max $tester_delay $lane_outputs
set_output_delay {*}$tester(tx_clk) -min 0 $lane_outputs
