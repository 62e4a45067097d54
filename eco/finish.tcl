source [file join [file dirname [info script]] .. flow corners.tcl]

# DATABASE
foreach lef $lef_files {
    read_lef $lef
}
read_def $::env(ECO_FINAL_DEF)
read_corner_libraries
set ::clock_tree_built 1
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers

# CHECKS
check_placement -verbose
drt::check_drc -output_file [file join $route_reports final_drc.rpt]
set antenna_nets [check_antennas -report_file [file join $route_reports final_antenna.rpt]]
puts "Antenna: $antenna_nets nets over the ratios"

# OUTPUTS
write_db [file join $route_dir final.odb]
write_def [file join $route_dir final.def]
set fill_cells {}
foreach flavour {R L SL} {
    lappend fill_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
write_verilog -remove_cells $fill_cells [file join $route_dir final.v]

# EXTRACTED TIMING
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
set spef_file [file join $route_dir final.spef]
write_spef $spef_file
read_spef $spef_file
report_stage final
report_check_types -max_slew -max_capacitance -max_fanout -violators
