source [file join [file dirname [info script]] settings.tcl]
open_stage scan_swap
set_routing_layers -signal $signal_layers

# PORT BUFFERS
# buffer_ports leaves out inputs under case analysis, so the test controls get their buffers by hand.
buffer_ports
foreach port {scan_en test_mode} {
    insert_buffer -net $port -buffer_cell $port_buffer -buffer_name ${port}_port -net_name ${port}_buffered
}

# LANE PIN STAGES
# The DDR flops of every lane pin are placed in the row of their pin at the west core edge and fixed there,
# with the port buffer and, on a transmit pin, the XOR that joins the two flops. The transmit data pins and
# the forwarded clock then have the same cells at the same distance from their pins, and repair is kept off
# these cells and nets so that they stay matched.
set block [ord::get_db_block]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set core_x0 [[$block getCoreArea] xMin]

proc place_in_row {inst x y} {
    set block [ord::get_db_block]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x < [$box xMax]} {
            $inst setOrient [$row getOrient]
            $inst setLocation $x [$box yMin]
            $inst setPlacementStatus FIRM
            return [expr {$x + [[$inst getMaster] getWidth]}]
        }
    }
    error "no row at [expr {$x / 1000.0}] [expr {$y / 1000.0}] for [$inst getName]"
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc input_drivers {inst} {
    set drivers {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            set driver [driver_of [$iterm getNet]]
            if {$driver ne "NULL"} {
                lappend drivers $driver
            }
        }
    }
    return $drivers
}

proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [$iterm getInst]
        }
    }
    return $loads
}

proc pin_center_y {bterm} {
    set box [$bterm getBBox]
    return [expr {([$box yMin] + [$box yMax]) / 2}]
}

set fixed_cells 0
set matched_cells {}
set matched_nets {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {[regexp {^tx_(d[0-3]\[[0-3]\]|frm[0-3]|fclk[0-3])$} $name]} {
        set buffer [driver_of $net]
        set combine [lindex [input_drivers $buffer] 0]
        set stage [concat [list $buffer $combine] [input_drivers $combine]]
        lappend matched_nets [$net getName]
        foreach inst [lrange $stage 0 1] {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend matched_nets [[$iterm getNet] getName]
                }
            }
        }
    } elseif {[regexp {^rx_(d[0-3]\[[0-3]\]|frm[0-3])$} $name]} {
        set buffer [lindex [loads_of $net] 0]
        set stage [concat [list $buffer] [loads_of [[$buffer findITerm Y] getNet]]]
    } else {
        continue
    }
    if {[llength $stage] != [expr {[string match tx_* $name] ? 4 : 3}]} {
        error "unexpected cells behind lane pin $name: [llength $stage]"
    }
    set x [expr {$core_x0 + 4 * $site_width}]
    set y [pin_center_y $bterm]
    foreach inst $stage {
        set x [place_in_row $inst $x $y]
        incr fixed_cells
    }
    if {[string match tx_* $name]} {
        set matched_cells [concat $matched_cells $stage]
    }
}
set_dont_touch [lmap inst $matched_cells {$inst getName}]
set_dont_touch $matched_nets
puts "Place: $fixed_cells cells fixed at the lane pins"

global_connect
check_supply_pins

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density
run_hook POST_GLOBAL_PLACE_TCL

# REPORT
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
save_stage place
