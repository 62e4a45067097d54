source /opt/signoff/sdc.tcl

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
    set tester($clock) [at_mean_arrival $clock]
}
set chain 0
foreach clock $scan_clocks {
    set_input_delay {*}$tester($clock) -max $scan_delay [get_ports "scan_in[$chain]"]
    set_input_delay {*}$tester($clock) -min 0 [get_ports "scan_in[$chain]"]
    set_output_delay {*}$tester($clock) -max $scan_delay [get_ports "scan_out[$chain]"]
    set_output_delay {*}$tester($clock) -min 0 [get_ports "scan_out[$chain]"]
    incr chain
}
