lassign $argv file_list out_dir epc
set_thread_count 8

# LIBRARIES
# Standard cells come first because the first library sets the units (ps, fF). The macros follow.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt $::env(SYNTH_VT) {
    read_liberty [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*]]
}
read_liberty [list $lib_dir/fakeram7_2048x39.lib $lib_dir/fakeram_256x64.lib]

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef -tech $lef_dir/asap7_tech_1x_201209.lef
foreach vt $::env(SYNTH_VT) {
    read_lef $lef_dir/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
}
read_lef [list $lef_dir/fakeram7_2048x39.lef $lef_dir/fakeram_256x64.lef]
flow_source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# CELLS
# The platform bars the smallest cells, scan flops and clock gates. Scan flops are swapped in after the
# floorplan, so DFFHQx4, which has no scan twin, is barred too.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*}

# DESIGN
set sources {}
set list_file [open $file_list]
foreach line [split [read $list_file] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
        lappend sources $line
    }
}
close $list_file
set options {-top sennar_fhp -unit_per_file}
if {$epc ne ""} {
    lappend options -parameter EPC=$epc
}
read_rtl {*}$options $sources

# REGISTERS
# Every register of the RTL keeps its name, so that sign-off can pair them with the RTL and the scan swap finds
# every flop. Polarity is left free so that an inversion behind a QN-only flop may move into the logic it
# feeds; under the keep policy synthesis stores no complement, and the netlist equals the one built with
# -same_polarity.
set_register_policy keep
set_keep_registers

# CONSTRAINTS
read_sdc -read_dir /opt/signoff constraints/sennar_fhp_func.sdc

# Synthesis takes clocks as ideal and does not follow the forwarded clocks through their output-stage
# flops, so the transmit pins are left to layout, where both sides of the window are timed.
set_false_path -to [get_ports {tx_d* tx_frm*}]

# The output stage of each transmit lane keeps its form, so the forwarded clock and the data leave through
# the same cells.
set_dont_touch [get_cells -quiet {u_tx_lane*.u_out}]

# The receive capture flops keep their cells and polarity, so every pin of a lane reaches the same flop with
# no gate before it.
set_dont_touch [get_cells -quiet {u_rx_lane*.capture_rise* u_rx_lane*.capture_fall*}]

# SYNTHESIS
synthesize -stages $out_dir/stages

report_results > $out_dir/sennar_fhp.results.txt
report_cell_usage -flat > $out_dir/sennar_fhp.cells.txt
report_estimate -path_count 4 > $out_dir/sennar_fhp.estimate.txt
report_checks -path_count 20 -group_path_count 5 > $out_dir/sennar_fhp.paths.txt
write_netlist $out_dir/sennar_fhp.synth.v
write_register_record $out_dir/sennar_fhp.registers.tsv
write_reference -findings $out_dir/ref/sennar_fhp.ref.findings $out_dir/ref/sennar_fhp.ref.v
