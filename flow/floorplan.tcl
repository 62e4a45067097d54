source [file join [file dirname [info script]] settings.tcl]

# READ DESIGN
foreach lef $lef_files {
    read_lef $lef
}
read_libraries
read_verilog $netlist_file
link_design $design_name
read_sdc $sdc_file
source $platform_dir/setRC.tcl
run_hook POST_READ_TCL

# CORE SIZE
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set tap [[ord::get_db] findMaster $tap_master]
set tap_area [expr {[$tap getWidth] * [$tap getHeight] / double($dbu * $dbu)}]
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $site_name]
    if {$site ne "NULL"} {
        set row_height [expr {[$site getHeight] / double($dbu)}]
    }
}

# The outline is derived from the netlist: the smallest square core on the core grid whose starting
# utilization stays at or below the target. Taps are estimated from the rows and the tap distance.
proc start_utilization {side} {
    global cell_area macro_area tap_area row_height tap_distance
    set taps [expr {ceil($side / $row_height) * (2 + ceil($side / $tap_distance))}]
    return [expr {($cell_area + $macro_area + $taps * $tap_area) / ($side * $side)}]
}

set core_step $core_grid_y
set core_side [expr {ceil(sqrt(($cell_area + $macro_area) / $target_utilization) / $core_step) * $core_step}]
while {[start_utilization $core_side] > $target_utilization} {
    set core_side [expr {$core_side + $core_step}]
}
set core_side [expr {round($core_side / $core_step) * $core_step}]
set core_width $core_side
set core_height $core_side
set utilization [start_utilization $core_side]
puts [format "Floorplan: cells %.1f um2, macros %.1f um2, tap cell %.4f um2" $cell_area $macro_area $tap_area]
puts [format "Floorplan: derived core %.3f x %.3f um, die %.3f um a side, starting utilization %.1f%%, %.1f%% one step smaller" \
    $core_width $core_height [expr {$core_side + 2 * $core_margin}] [expr {$utilization * 100}] \
    [expr {[start_utilization [expr {$core_side - $core_step}]] * 100}]]
if {abs($core_side / $core_grid_x - round($core_side / $core_grid_x)) > 1e-6} {
    error "core side $core_side um is off the core grid"
}

set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
initialize_floorplan -site $site_name \
    -die_area [list 0 0 [expr {$core_x1 + $core_margin}] [expr {$core_y1 + $core_margin}]] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/openRoad/make_tracks.tcl

# REORDER MACRO ROW
# Macro 2s+p holds stream s, parity p. Each stream's pair is mirrored so that the pins face each other across
# a channel, and the pairs stand back to back from the west core edge. Both macros are also flipped upside
# down, which brings the read data pins to the top of the channel, next to the playout above the row, and
# leaves the address and write pins at its foot.
proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}

proc snap_up {value grid origin} {
    return [expr {$origin + ceil(($value - $origin) / $grid - 1e-6) * $grid}]
}

proc snap_down {value grid origin} {
    return [expr {$origin + floor(($value - $origin) / $grid + 1e-6) * $grid}]
}

set reorder_insts [macros_of $reorder_macro]
if {[llength $reorder_insts] != 8} {
    error "expected 8 instances of $reorder_macro, found [llength $reorder_insts]"
}
set reorder_master [[ord::get_db] findMaster $reorder_macro]
set reorder_width [expr {[$reorder_master getWidth] / double($dbu)}]
set reorder_height [expr {[$reorder_master getHeight] / double($dbu)}]

# Flipped, the macros' M4 pins fall 16 nm off the 48 nm track grid, which the router cannot reach, so the row is
# raised by 32 nm. Back-to-back pairs keep 0.5 um apart, because abutted pins broke M4 spacing.
set reorder_y [expr {$core_y0 + 0.032}]
set reorder_pair_gap 0.5

set x $core_x0
set channels {}
foreach {west_inst east_inst} $reorder_insts {
    place_macro -macro_name $west_inst -location [list $x $reorder_y] -orientation R180 -exact
    set channel_x0 [expr {$x + $reorder_width}]
    set x [snap_up [expr {$channel_x0 + $reorder_channel}] $macro_grid_x $core_x0]
    lappend channels [list $channel_x0 $x]
    place_macro -macro_name $east_inst -location [list $x $reorder_y] -orientation MX -exact
    set x [snap_up [expr {$x + $reorder_width + $reorder_pair_gap}] $macro_grid_x $core_x0]
}
set row_x1 [expr {[lindex $channels end 1] + $reorder_width}]
set row_y1 [expr {$reorder_y + $reorder_height}]
puts [format "Floorplan: reorder row %.3f um wide, %.3f um high, channels %.3f um" \
    [expr {$row_x1 - $core_x0}] $reorder_height [expr {[lindex $channels 0 1] - [lindex $channels 0 0]}]]

# FRAME BUFFER MACROS
# Both sit at the east edge with their pins facing west, the macro of streams 2 and 3 on top. A strip is left
# east of them for the MAC port registers.
set framebuf_insts [macros_of $framebuf_macro]
if {[llength $framebuf_insts] != 2} {
    error "expected 2 instances of $framebuf_macro, found [llength $framebuf_insts]"
}
set framebuf_master [[ord::get_db] findMaster $framebuf_macro]
set framebuf_width [expr {[$framebuf_master getWidth] / double($dbu)}]
set framebuf_height [expr {[$framebuf_master getHeight] / double($dbu)}]
set framebuf_x [snap_down [expr {$core_x1 - $framebuf_east_strip - $framebuf_width}] $macro_grid_x $core_x0]
set framebuf_top_y [snap_down [expr {$core_y1 - $framebuf_height}] $macro_grid_y 0]
set framebuf_low_y [snap_down [expr {$framebuf_top_y - $framebuf_gap - $framebuf_height}] $macro_grid_y 0]
place_macro -macro_name [lindex $framebuf_insts 1] -location [list $framebuf_x $framebuf_top_y] -orientation R0 -exact
place_macro -macro_name [lindex $framebuf_insts 0] -location [list $framebuf_x $framebuf_low_y] -orientation R0 -exact
foreach inst [concat $reorder_insts $framebuf_insts] {
    [$block findInst $inst] setPlacementStatus FIRM
}

# ROWS, TAPS AND BLOCKAGES
# The foot of each reorder channel, beside the address and write data pins, is closed to cells. The request
# registers that drive those pins then stay in the open top of the channel, near the parser and the playout,
# and the long wire down to the pins falls in the relaxed cycle from register to macro. The rows that tapcell
# cuts and taps in the closed part are removed again. The open top holds the parity select and the hold
# buffers, under a density limit that stops short of the end caps at the channel edges.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

set channel_open_y [snap_down [expr {$row_y1 - $channel_open_height}] $row_height $core_y0]
proc inside {box outer} {
    return [expr {[$box xMin] >= [$outer xMin] && [$box xMax] <= [$outer xMax] &&
                  [$box yMin] >= [$outer yMin] && [$box yMax] <= [$outer yMax]}]
}

set removed_rows 0
foreach channel $channels {
    lassign $channel x0 x1
    set closed [[create_blockage -region [list $x0 $core_y0 $x1 $channel_open_y]] getBBox]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP_PRE ENDCAP_POST ENDCAP} && [inside [$inst getBBox] $closed]} {
            odb::dbInst_destroy $inst
        }
    }
    foreach row [$block getRows] {
        if {[inside [$row getBBox] $closed]} {
            odb::dbRow_destroy $row
            incr removed_rows
        }
    }
}
puts "Floorplan: $removed_rows rows and their taps removed from the closed channel feet"
set placed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set placed_area [expr {$placed_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
puts [format "Floorplan: %.1f%% of the core taken by cells, taps and macros" \
    [expr {100.0 * $placed_area / ($core_width * $core_height)}]]

set end_cap_width [expr {[$tap getWidth] / double($dbu)}]
foreach channel $channels {
    lassign $channel x0 x1
    create_blockage -region [list [expr {$x0 + $macro_halo + 2 * $end_cap_width}] $channel_open_y \
        [expr {$x1 - $macro_halo - 2 * $end_cap_width}] $row_y1] -max_density $channel_density
}

# Strips too narrow for a tap are closed to cells.
set east_strip [expr {$core_x1 - $row_x1}]
if {$east_strip > 0 && $east_strip < $min_row_strip} {
    create_blockage -region [list $row_x1 $core_y0 $core_x1 [expr {$row_y1 + $macro_halo}]]
}
set framebuf_strip [expr {$framebuf_low_y - $row_y1}]
if {$framebuf_strip > 0 && $framebuf_strip < $min_row_strip} {
    create_blockage -region [list [expr {$framebuf_x - $macro_halo}] $row_y1 $core_x1 $framebuf_low_y]
}
puts [format "Floorplan: east strip beside the row %.3f um, strip under the frame buffers %.3f um" \
    $east_strip $framebuf_strip]

# PINS
# Lane 0 is northmost. Each lane has its receive group above its transmit group, and within a group the data
# and frame pins stand on both sides of the clock pin so that their wires stay matched. tx_clk enters at the
# middle of the lanes.
set pin_region_y0 [expr {$row_y1 + $macro_halo + 2.0}]
set pin_region_y1 [expr {$core_y1 - 2.0}]
set lane_height [expr {($pin_region_y1 - $pin_region_y0) / 4.0}]
set die [$block getDieArea]
set west_x [expr {[$die xMin] / double($dbu)}]
set east_x [expr {[$die xMax] / double($dbu)}]
set north_y [expr {[$die yMax] / double($dbu)}]

proc place_pin_column {pins x y_top pitch layer} {
    set y $y_top
    foreach pin $pins {
        place_pin -pin_name $pin -layer $layer -location [list $x $y] -force_to_die_boundary
        set y [expr {$y - $pitch}]
    }
}

for {set lane 0} {$lane < 4} {incr lane} {
    set lane_top [expr {$pin_region_y1 - $lane * $lane_height}]
    set receive_pins [list rx_frm$lane "rx_d${lane}\[3\]" "rx_d${lane}\[2\]" rx_fclk$lane "rx_d${lane}\[1\]" "rx_d${lane}\[0\]"]
    set transmit_pins [list tx_frm$lane "tx_d${lane}\[3\]" "tx_d${lane}\[2\]" tx_fclk$lane "tx_d${lane}\[1\]" "tx_d${lane}\[0\]"]
    place_pin_column $receive_pins $west_x [expr {$lane_top - 0.25 * $lane_height}] $lane_pin_pitch $pin_layer_side
    place_pin_column $transmit_pins $west_x [expr {$lane_top - 0.65 * $lane_height}] $lane_pin_pitch $pin_layer_side
}
place_pin -pin_name tx_clk -layer $pin_layer_side \
    -location [list $west_x [expr {($pin_region_y0 + $pin_region_y1) / 2}]] -force_to_die_boundary

# The pins keep the order of release 1.0 along each edge, so that the top's routing to them keeps its form.
# Pins other than the lanes' are placed in groups by region, each in that order. A scan pin that stood
# inside a region's run of pins in release 1.0 joins that region's group in its place.
source [file join [file dirname [info script]] pin_order.tcl]

set north_regions {
    resets    {tx_rst_n rx_rst_n*}
    time      {sym_strobe sym_time*}
    registers {reg_* core_rst_n scan_en test_mode}
}

proc region_of {pin regions} {
    foreach {region patterns} $regions {
        foreach pattern $patterns {
            if {[string match $pattern $pin]} {
                return $region
            }
        }
    }
    return ""
}

proc ordered_groups {edge regions} {
    set order $::pin_order($edge)
    set groups [dict create]
    for {set index 0} {$index < [llength $order]} {incr index} {
        set pin [lindex $order $index]
        set region [region_of $pin $regions]
        if {$region eq "" && [string match scan_* $pin]} {
            set before ""
            for {set other [expr {$index - 1}]} {$other >= 0 && $before eq ""} {incr other -1} {
                set before [region_of [lindex $order $other] $regions]
            }
            set after ""
            for {set other [expr {$index + 1}]} {$other < [llength $order] && $after eq ""} {incr other} {
                set after [region_of [lindex $order $other] $regions]
            }
            if {$before ne "" && $before eq $after} {
                set region $before
            }
        }
        if {$region ne ""} {
            dict lappend groups $region $pin
        }
    }
    return $groups
}

set north_groups [ordered_groups north $north_regions]
set grouped_scan_pins [lsearch -all -inline -regexp [concat {*}[dict values $north_groups]] {^scan_(in|out)}]
puts "Pins: scan pins placed with the register pins as in release 1.0: $grouped_scan_pins"

proc place_scan_pin {pin x y} {
    if {$pin ni $::grouped_scan_pins} {
        place_pin -pin_name $pin -layer $::pin_layer_north -location [list $x $y] -force_to_die_boundary
    }
}

# Scan pins stand where the chains start and end. Each core chain gets a tenth of the die width on the north
# edge, and the lane chains sit at the north-west corner above their lanes.
set core_chains [dict get $scan_chains core_clk]
set column_width [expr {$core_width / $core_chains}]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set x [expr {$core_x0 + ($chain + 0.5) * $column_width}]
    place_scan_pin "scan_in\[$chain\]" [expr {$x - 0.48}] $north_y
    place_scan_pin "scan_out\[$chain\]" [expr {$x + 0.48}] $north_y
}
set x [expr {$core_x0 + 2.0}]
for {set chain $core_chains} {$chain < 16} {incr chain} {
    place_scan_pin "scan_in\[$chain\]" $x $north_y
    place_scan_pin "scan_out\[$chain\]" [expr {$x + 0.96}] $north_y
    set x [expr {$x + 2.88}]
}

# The rest of the north edge takes the lane resets near the lanes, then symbol time, the register port and the
# core controls. The east edge takes the uplink stream beside the frame buffers and the downlink stream below.
set north_lane_x1 [expr {$x + 10.0}]
set north_mid_x [expr {$core_x0 + 0.55 * $core_width}]
set_io_pin_constraint -region "top:[expr {$core_x0 + 1.0}]-$north_lane_x1" -group -order \
    -pin_names [dict get $north_groups resets]
set_io_pin_constraint -region "top:$north_lane_x1-$north_mid_x" -group -order -pin_names [dict get $north_groups time]
set_io_pin_constraint -region "top:$north_mid_x-[expr {$core_x1 - 1.0}]" -group -order \
    -pin_names [dict get $north_groups registers]
set east_groups [ordered_groups east {uplink {ul_axis_*} downlink {dl_axis_* core_clk}}]
set east_mid_y [expr {$framebuf_low_y + 0.5 * $framebuf_height}]
set_io_pin_constraint -region "right:$east_mid_y-$pin_region_y1" -group -order -pin_names [dict get $east_groups uplink]
set_io_pin_constraint -region "right:$pin_region_y0-$east_mid_y" -group -order -pin_names [dict get $east_groups downlink]
place_pins -hor_layers $pin_layer_side -ver_layers $pin_layer_north

# RELEASED PIN PLACES
# While the derived die is that of release 1.1.1, every signal pin goes back to its place in that release's
# abstract, so that the chip's routing to the block is unchanged. A larger die keeps only the order above.
source [file join [file dirname [info script]] pin_places.tcl]
set die_side [expr {([$die xMax] - [$die xMin]) / double($dbu)}]
if {abs($die_side - $pin_places_die) < 1e-6} {
    foreach {pin layer x y} $pin_places {
        place_pin -pin_name $pin -layer $layer -location [list $x $y] -force_to_die_boundary
    }
    puts "Pins: [expr {[llength $pin_places] / 4}] pins at their places of release 1.1.1"
} else {
    puts [format "Pins: die %.3f um against %.3f um of release 1.1.1, pins placed by order" $die_side $pin_places_die]
}
run_hook POST_PINS_TCL

# MACRO CHECK
set core [$block getCoreArea]
set macro_boxes {}
foreach inst [concat $reorder_insts $framebuf_insts] {
    set macro [$block findInst $inst]
    set box [$macro getBBox]
    if {[$macro getPlacementStatus] ni {FIRM FIXED LOCKED}} {
        error "macro $inst is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "macro $inst lies outside the core"
    }
    if {[$macro getOrient] ni {R0 R180 MX MY}} {
        error "macro $inst has orientation [$macro getOrient]"
    }
    foreach {other other_box} $macro_boxes {
        if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
            [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
            error "macros $inst and $other overlap"
        }
    }
    lappend macro_boxes $inst [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# SAVE
set_routing_layers -signal $signal_layers
report_design_area
save_stage floorplan
