# CLOCKS
# Timing of the block's pins as a chip sees them, with ideal clock edges at the clock pins and each data
# pin launched from zero against its own clock. The block session and the chip session read this file alike.
if {$arcs_mode eq "shift"} {
    set core_period 10000.0
    set lane_period 10000.0
} else {
    set core_period [functional_core_period]
    set lane_period 2034.6
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name tx_clk -period $lane_period [get_ports tx_clk]
foreach lane {0 1 2 3} {
    create_clock -name rx_fclk$lane -period $lane_period [get_ports rx_fclk$lane]
}
set arcs_clock_ports {core_clk tx_clk rx_fclk0 rx_fclk1 rx_fclk2 rx_fclk3}

# MODE
# Shift views leave the scan enable free, so that its arcs are written and timed.
if {$arcs_mode eq "shift"} {
    set_case_analysis 1 [get_ports test_mode]
} else {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}

# TRANSMIT RESET GATES
# The block's constraints make the path from the transmit reset synchroniser through each pin gate false, so a
# view's clock-to-output arcs of the transmit pins come from the output flops alone. Only the block session
# holds these flops.
set tx_reset_flops [get_cells -quiet u_tx_reset_sync.sync_q*]
if {[llength $tx_reset_flops]} {
    set_false_path -from $tx_reset_flops -to [get_ports {tx_d*[*] tx_frm* tx_fclk*}]
}

# DERATES
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
set sram_cells [get_lib_cells -quiet {*/fakeram7_2048x39 */fakeram_256x64}]
if {[llength $sram_cells]} {
    set_timing_derate -early -cell_delay 0.90 $sram_cells
    set_timing_derate -late -cell_delay 1.10 $sram_cells
}

# DRIVERS AND LOADS
# Sign-off's port driver and load.
set arcs_driver BUFx4_ASAP7_75t_R
set arcs_load 4.0
set arcs_data_inputs [lmap port [all_inputs] {
    expr {[get_full_name $port] in $arcs_clock_ports ? [continue] : [get_full_name $port]}
}]
set_driving_cell -lib_cell $arcs_driver -pin Y [get_ports $arcs_data_inputs]
set_load $arcs_load [all_outputs]
