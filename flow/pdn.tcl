source [file join [file dirname [info script]] settings.tcl]
open_stage floorplan

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STANDARD CELL GRID
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 {*}[dict_options $m5_strap]
add_pdn_stripe -grid core -layer M6 {*}[dict_options $m6_strap]

# Each M7 pair, ground then power, fills the two free tracks between reserved ones, so the straps are of
# minimum width and centred on tracks. The offset counts from the core edge to the centre of the first strap.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_x0 [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set reserved [[[ord::get_db] getTech] findLayer $reserved_layer]
set reserved_tracks [[$block findTrackGrid $reserved] getGridX]
set track_index 0
foreach track_x $reserved_tracks {
    set x [expr {$track_x / double($dbu)}]
    if {$track_index % $reserved_period == 1 && $x - [dict get $m7_strap width] / 2 >= $core_x0} {
        set m7_offset [expr {$x - $core_x0}]
        break
    }
    incr track_index
}
add_pdn_stripe -grid core -layer M7 {*}[dict_options $m7_strap] -offset $m7_offset
add_pdn_stripe -grid core -layer M8 {*}[dict_options $m8_strap]
add_pdn_stripe -grid core -layer M9 {*}[dict_options $m9_strap]

# Cut pitches above M5 keep the via arrays within the cut spacing rules of V6 and V8.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# MACRO GRID
# The macros bring their supplies on M4 across their whole width. M5 straps pick them up and meet the core's M6.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells [list $reorder_macro $framebuf_macro] \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid macros -layer M5 {*}[dict_options $macro_m5_strap]
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# RESERVED M7 TRACKS
# The chip routes its own feedthrough on every third M7 track, so each of these tracks gets a routing
# obstruction of one wire width over the whole die, and signals and pins keep their spacing to it. They are
# made after the grid because pdngen drops straps that come within the wide-wire spacing of an obstruction.
set half_width [expr {[$reserved getWidth] / 2}]
set die [$block getDieArea]
set reserved_count 0
set track_index 0
foreach track_x $reserved_tracks {
    if {$track_index % $reserved_period == 0} {
        odb::dbObstruction_create $block $reserved \
            [expr {$track_x - $half_width}] [$die yMin] [expr {$track_x + $half_width}] [$die yMax]
        incr reserved_count
    }
    incr track_index
}
puts "Grid: $reserved_count of $track_index $reserved_layer tracks reserved"

# CHECKS
foreach net {VDD VSS} {
    if {![check_power_grid -net $net]} {
        error "the $net grid is not connected"
    }
}
check_supply_pins
run_hook POST_PDN_TCL
save_stage pdn
