# INPUTS
set design_name sennar_fhp
set project_dir [file normalize [file join [file dirname [info script]] ..]]

proc setting_from_env {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# The core_clk period of the functional constraints, for the scripts that create their own clocks.
proc functional_core_period {} {
    set handle [open [file join $::project_dir constraints sennar_fhp_func.sdc]]
    set text [read $handle]
    close $handle
    if {[regexp -all -lineanchor {^set core_period } $text] != 1
        || ![regexp -lineanchor {^set core_period ([0-9.]+)\s*$} $text -> period]} {
        error "the functional constraints set core_period other than once, or not to a number"
    }
    return $period
}

set platform_dir [setting_from_env PLATFORM_DIR [file join [setting_from_env FLOW_HOME /opt/orfs/flow] platforms asap7]]
set results_dir [setting_from_env RESULTS_DIR [file join $project_dir build pnr]]
set reports_dir [setting_from_env REPORTS_DIR [file join $results_dir reports]]
set netlist_file [setting_from_env NETLIST [file join $project_dir build syn sennar_fhp.synth.v]]
set sdc_file [setting_from_env SDC_FILE [file join $project_dir constraints sennar_fhp_func.sdc]]
file mkdir $results_dir $reports_dir

# PLATFORM
set lef_files [list \
    $platform_dir/lef/asap7_tech_1x_201209.lef \
    $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $platform_dir/lef/fakeram7_2048x39.lef \
    $platform_dir/lef/fakeram_256x64.lef]

set slow_liberty_files {}
foreach vt {RVT LVT SLVT} {
    foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                   SIMPLE_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
        lappend slow_liberty_files $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt]
    }
}
lappend slow_liberty_files $platform_dir/lib/NLDM/fakeram7_2048x39.lib $platform_dir/lib/NLDM/fakeram_256x64.lib

set site_name asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
set reorder_macro fakeram7_2048x39
set framebuf_macro fakeram_256x64
set port_buffer BUFx4_ASAP7_75t_R

# Cells that repair must not add: the smallest drive strengths, plain flops without a scan twin, and the
# scan flops and clock gates that only the scan and clock steps may place.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}

# FLOORPLAN
set target_utilization 0.52            ;# starting utilization of cells, taps and macros that sizes the square core
set core_margin 2.16                   ;# die to core, a common step of rows (0.27) and M4 and M5 tracks (0.048)
set core_grid_x 0.432                  ;# core width step, a common step of sites (0.054) and M5 tracks
set core_grid_y 2.16                   ;# core height step, as the margin
set macro_grid_x 0.054                 ;# placement site
set macro_grid_y 0.048                 ;# M4 track, so that macro pins sit on tracks
set reorder_channel 20.0               ;# between the two macros of a stream, pins facing each other
set framebuf_east_strip 15.0           ;# between the frame buffers and the east core edge
set framebuf_gap 2.16
set macro_halo 1.08
set tap_distance 25.0
set min_row_strip 14.0                 ;# narrower strips beside macros get no taps, so they are blocked
set channel_open_height 40.0           ;# top of each reorder channel open to cells
set channel_density 50.0               ;# percent, in that open top

set pin_layer_side M4
set pin_layer_north M5
set lane_pin_pitch 0.96
set receive_pad_buffer BUFx2_ASAP7_75t_R
set receive_pad_count 3               ;# buffers ahead of each receive port buffer, for shift hold at FF

set signal_layers M1-M7
set reserved_layer M7
set reserved_period 3                  ;# every third M7 track from the first one is kept free

# POWER GRID
set rail_width 0.018
set m5_strap {width 0.12 spacing 0.072 pitch 4.32 offset 1.08}
set m6_strap {width 0.288 spacing 0.096 pitch 4.32 offset 2.16}
set m7_strap {width 0.032 spacing 0.032 pitch 2.88}
set m8_strap {width 1.0 spacing 1.0 pitch 21.6 offset 4.32}
set m9_strap {width 1.0 spacing 1.0 pitch 21.6 offset 4.32}
set macro_m5_strap {width 0.12 spacing 0.072 pitch 4.32 offset 1.08}

# SCAN
set scan_flop_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_chains {core_clk 10 tx_clk 2 rx_fclk0 1 rx_fclk1 1 rx_fclk2 1 rx_fclk3 1}
set scan_band_height 5.0
set synchroniser_first_stage {*sync_meta*}

# PLACEMENT
set place_density 0.60
set placed_wns_target -47.0            ;# ps at the slow corner before the clock tree

# LIBRARIES AND STAGES
proc read_libraries {} {
    foreach lib $::slow_liberty_files {
        read_liberty $lib
    }
}

proc open_stage {stage} {
    read_libraries
    read_db [file join $::results_dir $stage.odb]
    read_sdc $::sdc_file
    source $::platform_dir/setRC.tcl
    set_dont_use $::dont_use_cells
}

proc dict_options {values} {
    set options {}
    dict for {key value} $values {
        lappend options -$key $value
    }
    return $options
}

proc run_hook {name} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        source $::env($name)
    }
}

# Every supply pin of every instance must sit on the supply net of its kind.
proc check_supply_pins {} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set use [[$iterm getMTerm] getSigType]
            if {$use ni {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $use} {
                if {$open < 10} {
                    puts "Supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $use net"
                }
                incr open
            }
        }
    }
    if {$open > 0} {
        error "$open supply pins are not connected"
    }
}

proc save_stage {stage} {
    write_db [file join $::results_dir $stage.odb]
    write_def [file join $::results_dir $stage.def]
}
