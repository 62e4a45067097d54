source [file join [file dirname [info script]] .. flow settings.tcl]

# INPUTS
set corner [setting_from_env CHIP_CORNER SS]
set view_file [setting_from_env CHIP_VIEW ""]
set top_file [setting_from_env CHIP_TOP ""]
set output_file [setting_from_env CHIP_OUTPUT lanes_$corner.tsv]
set lanes {0 1 2 3}
set started [clock milliseconds]

foreach {name file} [list CHIP_VIEW $view_file CHIP_TOP $top_file] {
    if {$file eq "" || ![file readable $file]} {
        error "$name names no readable file ('$file')"
    }
}

# LIBRARIES AND TOP
foreach lib $slow_liberty_files {
    read_liberty [string map [list _SS_ _${corner}_] $lib]
}
read_liberty $view_file
if {[llength [get_lib_cells -quiet */sennar_fhp]] != 1} {
    error "$view_file holds no cell sennar_fhp, or the libraries hold more than one"
}
read_verilog $top_file
link_design sennar_fhp_chip

# CLOCKS
set core_period [functional_core_period] ;# the periods of the block's constraints
set lane_period 2034.6
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name tx_clk -period $lane_period [get_ports tx_clk]
foreach lane $lanes {
    create_clock -name rx_fclk$lane -period $lane_period [get_ports rx_fclk$lane]
}

# The views hold no generated clocks. Each forwarded clock is created on the block's pin with its edges listed,
# as the block's constraints do, so that each edge of tx_fclk follows the same edge of tx_clk.
foreach lane $lanes {
    create_generated_clock -name tx_fclk$lane -source [get_ports tx_clk] -edges {1 2 3} [get_pins u_fhp/tx_fclk$lane]
}

# Every clock is propagated, as it will be behind the chip's own tree. With an ideal clock the timer moves each
# check of a view back by the block's internal tree, which is about 120 ps on a receive lane.
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 60 [get_clocks {tx_clk rx_fclk* tx_fclk*}]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# DERATES
# Only delays are derated. The setup and hold tables of the views already carry the block's derates, so no
# check derate is set.
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# RECEIVE LANES
set rx_valid_after [expr {$lane_period / 2 - 260.0}]
foreach lane $lanes {
    set pins [get_ports "rx_d${lane}[*] rx_frm$lane"]
    set_input_delay -clock rx_fclk$lane -max $rx_valid_after $pins
    set_input_delay -clock rx_fclk$lane -min 260 $pins
    set_input_delay -clock rx_fclk$lane -clock_fall -max $rx_valid_after $pins -add_delay
    set_input_delay -clock rx_fclk$lane -clock_fall -min 260 $pins -add_delay
}

# TRANSMIT LANES
foreach lane $lanes {
    set pins [get_ports "tx_d${lane}[*] tx_frm$lane"]
    set_output_delay -clock tx_fclk$lane -max -100 $pins
    set_output_delay -clock tx_fclk$lane -min 100 $pins
    set_output_delay -clock tx_fclk$lane -clock_fall -max -100 $pins -add_delay
    set_output_delay -clock tx_fclk$lane -clock_fall -min 100 $pins -add_delay
    set_multicycle_path 0 -setup -to $pins
    set_multicycle_path -1 -hold -to $pins
    set_false_path -rise_from [get_clocks tx_clk] -fall_to [get_clocks tx_fclk$lane]
    set_false_path -fall_from [get_clocks tx_clk] -rise_to [get_clocks tx_fclk$lane]
}

# FIGURES
proc ps {seconds} {
    return [expr {$seconds * 1e12}]
}

proc edge_of {end} {
    return [expr {[[$end target_clk_edge] transition] eq "^" ? "rise" : "fall"}]
}

proc worst {lane figures key pick} {
    if {![dict exists $figures $key]} {
        error "lane $lane: no timing path for $key"
    }
    return [tcl::mathfunc::$pick {*}[dict get $figures $key]]
}

# The views check the receive pins at the block's own pins, against the rising and the falling edge of the lane
# clock, in place of the capture flops of the block's timing.
proc receive_figures {lane} {
    set ports [get_ports "rx_d${lane}[*] rx_frm$lane"]
    set pins [get_pins "u_fhp/rx_d${lane}[*] u_fhp/rx_frm$lane"]
    set figures {}
    foreach min_max {max min} kind {setup hold} {
        foreach end [find_timing_paths -from $ports -to $pins -path_delay $min_max -group_path_count 1000 \
                         -endpoint_path_count 16] {
            dict lappend figures ${kind}_[edge_of $end] [get_property $end slack]
        }
    }
    return $figures
}

# Pin skew is the data arrival against the forwarded clock arrival on the same edge, derates included and
# reconvergence pessimism removed, in both directions.
proc transmit_figures {lane} {
    set ports [get_ports "tx_d${lane}[*] tx_frm$lane"]
    set figures {}
    foreach min_max {max min} {
        foreach end [find_timing_paths -to $ports -path_delay $min_max -group_path_count 1000 -endpoint_path_count 64] {
            # The paths from the transmit reset through the pin gates carry no lane data. The block's
            # constraints make them false, and through the views they start at the tx_rst_n port.
            if {[$end target_clk] eq "NULL" || [get_property [get_property $end startpoint] is_port]} {
                continue
            }
            set data [ps [$end data_arrival_time]]
            set clock [ps [$end target_clk_arrival]]
            set credit [expr {abs([ps [$end check_crpr]])}]
            set skew [expr {($min_max eq "max" ? $data - $clock : $clock - $data) - $credit}]
            dict lappend figures skew_[edge_of $end] $skew
        }
    }
    return $figures
}

set header {Lane Corner "Rx setup rise" "Rx hold rise" "Rx setup fall" "Rx hold fall" "Rx window" "Rx margin" \
    "Tx skew rise" "Tx skew fall" "Tx budget" "Tx margin"}
set rows {}
foreach lane $lanes {
    set received [receive_figures $lane]
    set slacks [list [worst $lane $received setup_rise min] [worst $lane $received hold_rise min] \
        [worst $lane $received setup_fall min] [worst $lane $received hold_fall min]]
    set sent [transmit_figures $lane]
    set skews [list [worst $lane $sent skew_rise max] [worst $lane $sent skew_fall max]]
    set values [concat $slacks 260 [tcl::mathfunc::min {*}$slacks] $skews 100 \
        [expr {100.0 - [tcl::mathfunc::max {*}$skews]}]]
    set row [concat $lane $corner [lmap value $values {format %.1f $value}]]
    puts "CHIP_ROW [join $row |]"
    lappend rows [join $row \t]
}

# OUTPUT
# The file is written whole or not at all, so that a session that stops halfway leaves no rows behind.
set handle [open $output_file.new w]
puts $handle "# corner $corner, view [file normalize $view_file]"
puts $handle [join $header \t]
puts $handle [join $rows \n]
close $handle
file rename -force $output_file.new $output_file
puts [format "Chip lane check %s: %d lanes in %.1f s" $corner [llength $rows] \
    [expr {([clock milliseconds] - $started) / 1000.0}]]
