source [file join [file dirname [info script]] settings.tcl]

set layout_dir [setting_from_env HANDOFF_LAYOUT [file join $project_dir build route]]
set handoff_dir [setting_from_env HANDOFF_DIR [file join $project_dir build handoff]]
file mkdir $handoff_dir

read_db [file join $layout_dir final.odb]

# ABSTRACT
# Every layer is obstructed over the whole die here. The reserved tracks are cut out of the M7 obstruction
# afterwards, and the supply layer keeps only its pins.
write_abstract_lef -bloat_occupied_layers [file join $handoff_dir abstract_whole.lef]

# NETLIST
set fill_cells {}
foreach flavour {R L SL} {
    lappend fill_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
write_verilog -remove_cells $fill_cells [file join $handoff_dir $design_name.v]
