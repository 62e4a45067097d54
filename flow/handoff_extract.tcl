source [file join [file dirname [info script]] settings.tcl]

set layout_dir [setting_from_env HANDOFF_LAYOUT [file join $project_dir build route]]
set handoff_dir [setting_from_env HANDOFF_DIR [file join $project_dir build handoff]]
file mkdir $handoff_dir

foreach lef $lef_files {
    read_lef $lef
}
read_def [file join $layout_dir final.def]

# PARASITICS
# The platform's rules hold one model, which sign-off takes for every corner, so one extraction serves
# both files.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
foreach corner {SS FF} {
    write_spef [file join $handoff_dir ${design_name}_$corner.spef]
}
