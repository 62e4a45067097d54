source [file join [file dirname [info script]] settings.tcl]

set layout_dir [setting_from_env HANDOFF_LAYOUT [file join $project_dir build route]]
set handoff_dir [setting_from_env HANDOFF_DIR [file join $project_dir build handoff]]
file mkdir $handoff_dir

foreach lef $lef_files {
    read_lef $lef
}
read_def [file join $layout_dir final.def]

# VIA RESISTANCE
# The technology LEF gives the cuts no resistance that the extractor takes, which halves the resistance of
# the nets. Each cut layer gets the platform's figure per via (setRC.tcl, in kilohm), and V9, which that file
# leaves out, the figure of V8.
set via_ohms {}
set rc_file [open [file join $platform_dir setRC.tcl]]
foreach line [split [read $rc_file] \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(V\d+)\s+-resistance\s+(\S+)} $line -> layer kilohms]} {
        dict set via_ohms $layer [expr {$kilohms * 1000.0}]
    }
}
close $rc_file
if {![dict exists $via_ohms V8]} {
    error "no via resistance for V8 in setRC.tcl"
}
dict set via_ohms V9 [dict get $via_ohms V8]
dict for {layer ohms} $via_ohms {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
puts "Via resistance (ohm): $via_ohms"

# PARASITICS
# The platform's rules hold one model, which sign-off takes for every corner, so one extraction serves
# both files.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
foreach corner {SS FF} {
    write_spef [file join $handoff_dir ${design_name}_$corner.spef]
}
