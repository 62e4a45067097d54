source [file join [file dirname [info script]] corners.tcl]
open_route_stage [file join $route_dir eco.odb]

# FILL
# Plain fillers of all three threshold flavours close every gap in the rows, each next to cells of its own
# implant. Decap cells are left out, because added after routing they can come within spacing of the wires.
set fill_cells {}
foreach flavour {R L SL} {
    lappend fill_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supply_pins

# FINAL CHECKS
drt::check_drc -output_file [file join $route_reports final_drc.rpt]
set antenna_nets [check_antennas -report_file [file join $route_reports final_antenna.rpt]]
puts "Antenna: $antenna_nets nets over the ratios"

# OUTPUTS
# The database and the DEF are written before extraction, which drops the router's patches.
write_db [file join $route_dir final.odb]
write_def [file join $route_dir final.def]
write_verilog -remove_cells $fill_cells [file join $route_dir final.v]

# EXTRACTED TIMING
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
set spef_file [file join $route_dir final.spef]
write_spef $spef_file
read_spef $spef_file
report_stage final
report_check_types -max_slew -max_capacitance -max_fanout -violators
