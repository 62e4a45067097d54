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
