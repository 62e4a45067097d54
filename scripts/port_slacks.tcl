source [file join [file dirname [info script]] .. flow settings.tcl]

# INPUTS
# SLACKS_RUN names a sign-off run folder, whose session of the mode and corner gives the libraries, the
# database and the parasitics. Without SLACKS_SDC the session then reads that run's mode constraints with
# the sign-off helper, as the run did. SLACKS_SDC names one of the chip's copies instead, and SLACKS_LAYOUT,
# SLACKS_SPEF and SLACKS_LIBRARIES (platform or run) take the place of the run's files.
set mode [setting_from_env SLACKS_MODE func]
set corner [setting_from_env SLACKS_CORNER SS]
set output_file [setting_from_env SLACKS_OUTPUT port_slacks_${mode}_$corner.tsv]
set run_dir [setting_from_env SLACKS_RUN ""]
set sdc_file [setting_from_env SLACKS_SDC ""]

set libraries [lmap lib $slow_liberty_files {string map [list _SS_ _${corner}_] $lib}]
set layout_file ""
set spef_file ""
if {$run_dir ne ""} {
    # The run's script names its files by the folder that the run wrote, which may have moved since.
    set run_script [file join $run_dir timing $mode $corner sta.tcl]
    namespace eval ::so {}
    set handle [open $run_script]
    foreach line [split [read $handle] \n] {
        if {[regexp {^set ::so::(here|libs|odb|spef|sdc|vars|helper) } $line]} {
            eval $line
        }
    }
    close $handle
    foreach name {here libs odb spef sdc vars helper} {
        if {![info exists ::so::$name]} {
            error "$run_script sets no ::so::$name"
        }
    }
    set written_dir [file dirname [file dirname [file dirname $::so::here]]]
    set moved [list $written_dir/ [file normalize $run_dir]/]
    if {[setting_from_env SLACKS_LIBRARIES run] eq "run"} {
        set libraries [lmap lib $::so::libs {string map $moved $lib}]
    }
    set layout_file [string map $moved $::so::odb]
    set spef_file [string map $moved $::so::spef]
}
set layout_file [setting_from_env SLACKS_LAYOUT $layout_file]
set spef_file [setting_from_env SLACKS_SPEF $spef_file]
foreach file [concat $libraries [list $layout_file $spef_file]] {
    if {![file isfile $file]} {
        error "no such file: '$file'"
    }
}

# SESSION
# The platform's SIMPLE libraries have timing groups from output ports, each of which OpenROAD reports. The
# sign-off run hides that message too.
suppress_message STA 1212
foreach lib $libraries {
    read_liberty $lib
}
read_db $layout_file
if {$sdc_file ne ""} {
    read_sdc $sdc_file
    read_spef $spef_file
    set constraints "copy [file tail $sdc_file]"
} elseif {$run_dir ne ""} {
    # As the run: parasitics, the helper, its variables, then the mode constraints from the project's root.
    # The parasitics are read again after the constraints, because nets that the helper timed keep their
    # reduced models through a later set_load.
    read_spef $spef_file
    source $::so::helper
    set ::clock_tree_built 1
    dict for {name value} $::so::vars {
        set ::$name $value
        set ::env($name) $value
    }
    cd $project_dir
    foreach file $::so::sdc {
        source [file join $project_dir constraints [file tail $file]]
    }
    foreach clock [all_clocks] {
        if {![$clock is_virtual]} {
            set_propagated_clock $clock
        }
    }
    read_spef $spef_file
    set constraints "[join [lmap file $::so::sdc {file tail $file}]] with the sign-off helper"
} else {
    error "SLACKS_SDC or SLACKS_RUN must name the constraints"
}

# ANALYSIS
# As in the sign-off session.
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# PORT SLACKS
# The worst setup and hold path from each input and to each output, over every capturing clock. A port that
# case analysis holds has no path and is listed as constant.
proc ps {seconds} {
    return [format %.3f [expr {$seconds * 1e12}]]
}

set patterns [setting_from_env SLACKS_PORTS {dl_axis_* ul_axis_* sym_strobe sym_time[*] scan_in[*] scan_out[*]}]
set names [lsort -dictionary [lmap port [get_ports $patterns] {get_full_name $port}]]
if {$mode eq "shift" && ![info exists ::env(SLACKS_PORTS)]} {
    lappend names scan_en
}

set rows {}
foreach name $names {
    set port [get_ports $name]
    set direction [get_property $port direction]
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    set value [sta::pin_sim_logic_value [sta::get_port_pin $port]]
    foreach min_max {max min} check {setup hold} {
        if {$value in {0 1}} {
            lappend rows [join [list $name $direction $check constant $value] \t]
            continue
        }
        set worst {}
        foreach end [find_timing_paths $side $port -path_delay $min_max -group_path_count 1 -endpoint_path_count 1] {
            if {$worst eq "" || [$end slack] < [$worst slack]} {
                set worst $end
            }
        }
        if {$worst eq ""} {
            lappend rows [join [list $name $direction $check none -] \t]
            continue
        }
        set far [expr {$direction eq "input" ? [$worst pin] : [get_property $worst startpoint]}]
        lappend rows [join [list $name $direction $check [ps [$worst slack]] [get_full_name $far]] \t]
    }
}

set handle [open $output_file w]
puts $handle "# mode $mode, corner $corner, $constraints"
puts $handle "# layout $layout_file, parasitics $spef_file, libraries in [lsort -unique [lmap lib $libraries {file dirname $lib}]]"
if {[array exists ::clock_arrival::chosen]} {
    foreach key [lsort [array names ::clock_arrival::chosen]] {
        puts $handle "# reference [string map {, { }} $key]"
    }
}
puts $handle [join $rows \n]
close $handle
puts "Port slacks: [llength $rows] rows in $output_file"
