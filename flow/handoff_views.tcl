source [file join [file dirname [info script]] settings.tcl]

set layout_dir [setting_from_env HANDOFF_LAYOUT [file join $project_dir build route]]
set handoff_dir [setting_from_env HANDOFF_DIR [file join $project_dir build handoff]]
set corner [setting_from_env HANDOFF_CORNER SS]
set spef_file [setting_from_env HANDOFF_SPEF [file join $handoff_dir ${design_name}_$corner.spef]]
set view_sdc [file join $project_dir constraints sennar_fhp_views.sdc]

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

write_timing_model -library_name ${design_name}_$corner [file join $handoff_dir ${design_name}_$corner.lib]

# CLOCK ARRIVAL
# The register nearest each clock's mean arrival, for the constraints that the chip reads.
set arrival_file [open [file join $handoff_dir clock_arrival_$corner.txt] w]
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    set words [at_mean_arrival $clock]
    if {[llength $words] == 4} {
        puts $arrival_file [format "%s %s %.1f" $clock [get_full_name [lindex $words 3]] [mean_clock_arrival $clock]]
    }
}
close $arrival_file
