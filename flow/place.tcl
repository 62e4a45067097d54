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
# with the port buffer and, on a transmit pin, the XOR that joins the two flops and the gate that holds the
# pin low in transmit reset, and on a receive pin, its hold padding. The pins of a lane then have the same
# cells at the same distance from their pins, and repair is kept off these cells and nets so that they stay
# matched. The transmit reset net is shared by the lane and left to repair.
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

# The gate at a transmit pin takes the XOR of the pin's two flops and the transmit reset.
proc xor_input {gate} {
    foreach driver [input_drivers $gate] {
        if {[string match XOR* [[$driver getMaster] getName]]} {
            return $driver
        }
    }
    error "no XOR behind the gate [$gate getName]"
}

# Scan shift times the receive pins against a tester edge with no minimum delay, which needs about 50 ps of
# hold padding at FF behind each pin. Hold repair padded the pins of a lane unevenly, so every receive pin gets
# the same chain of buffers ahead of its port buffer instead, and repair is kept off the whole stage.
proc receive_pads {net buffer name} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::receive_pad_buffer]
    set input [$buffer findITerm A]
    set pads {}
    set driven $net
    for {set index 0} {$index < $::receive_pad_count} {incr index} {
        set pad [odb::dbInst_create $block $master "[string map {[ _ ] {}} $name]_pad$index"]
        set pad_net [odb::dbNet_create $block "[string map {[ _ ] {}} $name]_padded$index"]
        [$pad findITerm A] connect $driven
        [$pad findITerm Y] connect $pad_net
        lappend pads $pad
        set driven $pad_net
    }
    $input disconnect
    $input connect $driven
    return $pads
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
        set gate [lindex [input_drivers $buffer] 0]
        set combine [xor_input $gate]
        set stage [concat [list $buffer $gate $combine] [input_drivers $combine]]
        lappend matched_nets [$net getName] [[[$buffer findITerm A] getNet] getName]
        foreach iterm [$combine getITerms] {
            if {[$iterm getNet] ne "NULL" && [$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
                lappend matched_nets [[$iterm getNet] getName]
            }
        }
    } elseif {[regexp {^rx_(d[0-3]\[[0-3]\]|frm[0-3])$} $name]} {
        set buffer [lindex [loads_of $net] 0]
        set stage [concat [list $buffer] [loads_of [[$buffer findITerm Y] getNet]]]
        set pads [receive_pads $net $buffer $name]
        lappend matched_nets [$net getName] [[[$buffer findITerm Y] getNet] getName]
        foreach pad $pads {
            lappend matched_nets [[[$pad findITerm Y] getNet] getName]
        }
        set stage [concat $pads $stage]
    } else {
        continue
    }
    if {[llength $stage] != [expr {[string match tx_* $name] ? 5 : 3 + $receive_pad_count}]} {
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
    } else {
        set matched_cells [concat $matched_cells [lrange $stage 0 $receive_pad_count]]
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
