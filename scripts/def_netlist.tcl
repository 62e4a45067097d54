set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
foreach lef {asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef
             asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_2048x39.lef fakeram_256x64.lef} {
    read_lef [file join $platform_dir lef $lef]
}
read_def $::env(DEF_FILE)

# A routed DEF holds filler cells, which have no simulation model.
set fill_cells {}
foreach flavour {R L SL} {
    lappend fill_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
write_verilog -remove_cells $fill_cells $::env(NETLIST_FILE)
