source [file join [file dirname [info script]] settings.tcl]

set layout_dir [setting_from_env HANDOFF_LAYOUT [file join $project_dir build route]]
set corner [setting_from_env HANDOFF_CORNER SS]
set mode [setting_from_env HANDOFF_MODE func]
set spef_file [setting_from_env HANDOFF_SPEF ""]
set view_file [setting_from_env HANDOFF_VIEW ""]
set view_sdc [file join $project_dir constraints [expr {$mode eq "func" ? "sennar_fhp_views.sdc" : "sennar_fhp_${mode}_views.sdc"}]]
if {$spef_file eq "" || $view_file eq ""} {
    error "HANDOFF_SPEF and HANDOFF_VIEW name the parasitics and the view"
}

# ONE CORNER
# Each view is written in a session of its own, because with several corners loaded the fast view takes
# the slow clock-to-output.
foreach lib $slow_liberty_files {
    read_liberty [string map [list _SS_ _${corner}_] $lib]
}
read_db [file join $layout_dir final.odb]
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]
read_spef $spef_file

write_timing_model -library_name ${design_name}_${mode}_$corner $view_file
