source [file join [file dirname [info script]] corners.tcl]
open_route_stage $placed_db 0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLOCK TREE SETTINGS
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_root_buffer BUFx24_ASAP7_75t_SL
set clock_max_skew 40.0                ;# ps, half of the limit, the rest kept for routing and derates
set clock_max_slew 50.0                ;# ps at the slow corner, for 60 ps at typical
set lane_stage_buffer BUFx6f_ASAP7_75t_SL
set sram_clock_buffer BUFx16f_ASAP7_75t_SL
set port_buffer BUFx4_ASAP7_75t_SL

# OUTPUT PORT BUFFERS
# The scan outputs were stitched after the port buffers were placed, so a chain's last flop can drive its port
# directly. Every output port gets a buffer of its own at the port.
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} {
        continue
    }
    set net [$bterm getNet]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [[$iterm getInst] getMaster]
        }
    }
    if {$driver ne "" && ![string match BUF* [$driver getName]]} {
        set box [$bterm getBBox]
        set name [string map {[ _ ] ""} [$bterm getName]]
        insert_buffer -buffer_cell $port_buffer -net [$net getName] -buffer_name ${name}_port_buf \
            -net_name ${name}_port -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
            [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
        puts "Ports: buffer added at [$bterm getName]"
    }
}

# LANE PIN STAGES
# The flops at the pins of a lane (the twelve transmit output flops, or the ten receive capture flops) hang on
# one buffer placed beside them, so every pin of the lane sees the same clock arrival, and the tree balances
# that buffer as one sink. The transmit flops are kept from repair, so their dont_touch is lifted only while
# the clock pins are moved.
proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc hang_on_buffer {pattern count clock_port name} {
    set block [ord::get_db_block]
    set flops {}
    foreach inst [$block getInsts] {
        if {[regexp $pattern [$inst getName]]} {
            lappend flops $inst
        }
    }
    if {[llength $flops] != $count} {
        error "$name: found [llength $flops] flops, expected $count"
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::lane_stage_buffer] ${name}_buf]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$block findBTerm $clock_port] getNet]
    [$buffer findITerm Y] connect $net
    set x_sum 0
    set y_sum 0
    foreach flop $flops {
        set kept [$flop isDoNotTouch]
        $flop setDoNotTouch 0
        [$flop findITerm CLK] disconnect
        [$flop findITerm CLK] connect $net
        $flop setDoNotTouch $kept
        lassign [inst_center $flop] x y
        incr x_sum $x
        incr y_sum $y
    }
    $buffer setLocation [expr {$x_sum / $count + 3 * [$block getDbUnitsPerMicron]}] [expr {$y_sum / $count}]
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    $net setDoNotTouch 1
}

for {set lane 0} {$lane < 4} {incr lane} {
    hang_on_buffer "^u_tx_lane${lane}\\.u_out\\.(rise|fall)_q" 12 tx_clk tx_out_clock$lane
    hang_on_buffer "^u_rx_lane${lane}\\.capture_(rise|fall)" 10 rx_fclk$lane rx_capture_clock$lane
}

# SRAM CLOCK PINS
# Each SRAM clock pin gets its own strong buffer, which the tree then balances as one sink of the register
# tree. The reorder macros have their clock pins at the closed foot of their channel, about 160 um from the
# nearest row, so the wire from the buffer to the pin gets three times the width to keep its edges short.
set sram_clock_master [[ord::get_db] findMaster $sram_clock_buffer]
set core_clock_net [[$block findBTerm core_clk] getNet]
create_ndr -name sram_clock -width *3 -spacing *2
set sram_index 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set clock_pin [$inst findITerm clk]
    lassign [$clock_pin getAvgXY] found pin_x pin_y
    set buffer [odb::dbInst_create $block $sram_clock_master sram_clock_buf$sram_index]
    set net [odb::dbNet_create $block sram_clock$sram_index]
    $net setSigType CLOCK
    $clock_pin disconnect
    $clock_pin connect $net
    [$buffer findITerm A] connect $core_clock_net
    [$buffer findITerm Y] connect $net
    set macro_box [$inst getBBox]
    set side [expr {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x ? -2 * $dbu : 2 * $dbu}]
    $buffer setLocation [expr {$pin_x + $side}] $pin_y
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    $net setDoNotTouch 1
    assign_ndr -ndr sram_clock -net [$net getName]
    incr sram_index
}
global_connect
detailed_placement

# CLOCK TREES
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -max_skew $clock_max_skew -max_slew $clock_max_slew

# CORE CLOCK TRUNK
# The tree builder splits core_clk by place, so paths between the downlink units part three buffers below the
# port and pay the derates on most of their clock paths. Its core_clk tree is taken out again and rebuilt from
# a root buffer at the port, which drives one tap for the downlink units and the register file and one for the
# rest. The tx_clk and receive trees of the first build stay as they are.
set trunk_buffer BUFx24_ASAP7_75t_SL
set tree_buffers {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set tap_share 0.5                      ;# of the way from the root to the middle of the tap's registers

proc clock_tree_cells {net} {
    set cells {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[$iterm isOutputSignal] || [$inst isDoNotTouch]} {
            continue
        }
        if {[string match ICG* $master]} {
            lappend cells {*}[clock_tree_cells [[$inst findITerm GCLK] getNet]]
        } elseif {[string match BUF* $master]} {
            lappend cells $inst {*}[clock_tree_cells [[$inst findITerm Y] getNet]]
        }
    }
    return $cells
}

proc move_pin {iterm net} {
    set inst [$iterm getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch $kept
}

foreach buffer [clock_tree_cells $core_clock_net] {
    set input [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm Y] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $buffer} {
            move_pin $iterm $input
        }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
}

proc sram_of {buffer} {
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            return [[$iterm getInst] getName]
        }
    }
}

# A clock gate weighs as much as the registers behind it.
proc sinks_middle {iterms} {
    set x_sum 0.0
    set y_sum 0.0
    set count 0
    foreach iterm $iterms {
        set inst [$iterm getInst]
        set weight 1
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set weight [llength [[[$inst findITerm GCLK] getNet] getITerms]]
        }
        lassign [inst_center $inst] x y
        set x_sum [expr {$x_sum + $weight * $x}]
        set y_sum [expr {$y_sum + $weight * $y}]
        incr count $weight
    }
    return [list [expr {int($x_sum / $count)}] [expr {int($y_sum / $count)}]]
}

set trunk_nets {}
proc place_trunk_buffer {name input x y} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::trunk_buffer] ${name}_buf]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    lappend ::trunk_nets $net
    return $net
}

# The parser's registers behind the MAC input pins join the other tap, with the registers near the mean
# arrival that the port budgets count from. On the downlink tap they were clocked up to 67 ps after it at FF
# on the global-route estimate, and hold repair padded their pin paths by up to 290 ps at SS.
set port_registers {^u_downlink\.u_parser\.(beat_|dl_axis_tready)}
set downlink_sinks {}
set other_sinks {}
set sram_sinks {}
foreach iterm [$core_clock_net getITerms] {
    set name [[$iterm getInst] getName]
    if {[string match sram_clock_buf* $name]} {
        set name [sram_of [$iterm getInst]]
        if {[string match u_downlink.* $name]} {
            lappend sram_sinks $iterm
            continue
        }
    }
    if {([string match u_downlink.* $name] || [string match u_regs.* $name]) && ![regexp $port_registers $name]} {
        lappend downlink_sinks $iterm
    } else {
        lappend other_sinks $iterm
    }
}

set pin_box [[$block findBTerm core_clk] getBBox]
set root_x [expr {[$pin_box xMin] - 6 * $dbu}]
set root_y [$pin_box yMin]
set root_net [place_trunk_buffer core_clock_root $core_clock_net $root_x $root_y]
foreach {name sinks} [list core_clock_downlink $downlink_sinks core_clock_other $other_sinks] {
    lassign [sinks_middle $sinks] x y
    set tap_net [place_trunk_buffer $name $root_net [expr {$root_x + $tap_share * ($x - $root_x)}] \
        [expr {$root_y + $tap_share * ($y - $root_y)}]]
    foreach iterm $sinks {
        move_pin $iterm $tap_net
    }
}

# REORDER SRAM CLOCKS
# The reorder SRAM buffers stand 20 to 165 um from their clock pins, and as sinks of the downlink tree they held
# it back by about 90 ps. They hang on a branch of their own from the root instead, along the rows to those of
# macros 0 and 1 and down the east strip to those of macros 2 to 7, each on the nearer end. That clocks the
# SRAMs up to 80 ps before the reorder registers, where the tree builder took them 125 ps ahead.
# Buffer places in um, on the macro row of the floorplan.
set sram_branches {
    west {{190 195} {110 185} {32 160}}
    east {{255 100} {249 10}}
}
set sram_net [place_trunk_buffer core_clock_sram $root_net [expr {$root_x - 6 * $dbu}] $root_y]
set branch_ends {}
dict for {branch places} $sram_branches {
    set net $sram_net
    set index 0
    foreach place $places {
        lassign $place x y
        set net [place_trunk_buffer core_clock_sram_$branch[incr index] $net [expr {$x * $dbu}] [expr {$y * $dbu}]]
    }
    lappend branch_ends [list $net [expr {$x * $dbu}] [expr {$y * $dbu}]]
}
foreach iterm $sram_sinks {
    lassign [[$iterm getInst] getLocation] x y
    set nearest ""
    foreach end $branch_ends {
        lassign $end net end_x end_y
        set distance [expr {abs($x - $end_x) + abs($y - $end_y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest $net
            set nearest_distance $distance
        }
    }
    move_pin $iterm $nearest
}
foreach net $trunk_nets {
    if {[$net getName] ni {core_clock_downlink core_clock_other}} {
        $net setDoNotTouch 1
    }
}
global_connect
detailed_placement

# The clock gates' trees come first, so that the taps' trees are balanced against them.
set gated_nets {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]
        && [[[$inst findITerm CLK] getNet] getName] in {core_clock_downlink core_clock_other}} {
        lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -max_skew $clock_max_skew -max_slew $clock_max_slew -clk_nets $gated_nets
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -tree_buf $tree_buffers \
    -max_skew $clock_max_skew -max_slew $clock_max_slew -clk_nets {core_clock_downlink core_clock_other}
report_cts -out_file [file join $route_reports cts_tree.rpt]

# Every clock must have a buffer between its port and its registers, however few they are.
foreach clock_port {core_clk tx_clk rx_fclk0 rx_fclk1 rx_fclk2 rx_fclk3} {
    set net [[$block findBTerm $clock_port] getNet]
    set register_pins 0
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isSequential]} {
            incr register_pins
        }
    }
    if {$register_pins > 0} {
        puts "Clock tree: $clock_port drives $register_pins register pins directly, buffering it"
        insert_buffer -buffer_cell [lindex $clock_buffers 2] -net [$net getName] \
            -buffer_name ${clock_port}_root_buf -net_name ${clock_port}_root
    }
}

# LANE PIN STAGES AFTER THE TREE
# The lane buffers move up from the leaves to the net that drives the leaf buffers. That keeps the transmit
# tree plus output stage within 300 ps at the slow corner, and gives the receive capture flops hold margin out
# of their several hundred ps of setup slack.
proc driver_of_net {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

for {set lane 0} {$lane < 4} {incr lane} {
    foreach name [list rx_capture_clock${lane}_buf tx_out_clock${lane}_buf] {
        set buffer [$block findInst $name]
        set input [$buffer findITerm A]
        set leaf [driver_of_net [$input getNet]]
        if {$leaf ne "NULL" && [string match BUF* [[$leaf getMaster] getName]]} {
            set upper_net [[$leaf findITerm A] getNet]
            $buffer setDoNotTouch 0
            $input disconnect
            $input connect $upper_net
            $buffer setDoNotTouch 1
        }
    }
}

# TRANSMIT OUTPUT STAGE CELLS
# The output flops, their XOR and the port buffer take the SLVT cells of the same footprints, in all lanes
# alike. The forwarded clock and the data pass the same cells but may switch through opposite edges and the
# other XOR input, and the faster cells narrow that spread. A scan input on a flop output gets a buffer of its
# own beside the flop, so that hold repair can pad the chain, and the wire to the next flop of the chain
# leaves the matched net.
proc slvt_master {master_name} {
    regsub {_ASAP7_75t_(R|L)$} $master_name {_ASAP7_75t_SL} name
    return [[ord::get_db] findMaster $name]
}

proc isolate_scan_input {iterm net flop name} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::scan_isolate_buffer] ${name}_buf]
    set isolated [odb::dbNet_create $block $name]
    set load [$iterm getInst]
    set load_kept [$load isDoNotTouch]
    $net setDoNotTouch 0
    $load setDoNotTouch 0
    $iterm disconnect
    $iterm connect $isolated
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $isolated
    $net setDoNotTouch 1
    $load setDoNotTouch $load_kept
    $buffer setLocation {*}[$flop getLocation]
    $buffer setPlacementStatus PLACED
}

set scan_isolate_buffer BUFx2_ASAP7_75t_R
set scan_isolate_index 0
for {set lane 0} {$lane < 4} {incr lane} {
    foreach iterm [[$block findNet tx_out_clock$lane] getITerms] {
        set flop [$iterm getInst]
        if {[$iterm isOutputSignal]} {
            continue
        }
        set flop_output [[$flop findITerm QN] getNet]
        set stage [list $flop]
        foreach load [$flop_output getITerms] {
            set inst [$load getInst]
            if {[$load isInputSignal] && [string match XOR* [[$inst getMaster] getName]]} {
                lappend stage $inst
                foreach pin_load [[[$inst findITerm Y] getNet] getITerms] {
                    if {[$pin_load isInputSignal]} {
                        lappend stage [$pin_load getInst]
                    }
                }
            }
        }
        foreach load [$flop_output getITerms] {
            if {[$load isInputSignal] && [[$load getMTerm] getName] eq "SI"} {
                isolate_scan_input $load $flop_output $flop scan_isolate$scan_isolate_index
                incr scan_isolate_index
            }
        }
        foreach inst [lsort -unique $stage] {
            set master [slvt_master [[$inst getMaster] getName]]
            if {$master ne "NULL" && $master ne [$inst getMaster]} {
                $inst setDoNotTouch 0
                $inst swapMaster $master
                $inst setDoNotTouch 1
            }
        }
    }
}

global_connect
detailed_placement
check_placement -verbose

# TIMING AFTER THE TREE
# The SDC is read again now that the tree is built, so the port budgets follow the mean register arrival.
set ::clock_tree_built 1
read_sdc $sdc_file
add_sram_hold_margin
estimate_parasitics -placement
report_stage cts_built

# TIMING REPAIR
# Setup is repaired to 30 ps over the constraints, so that the repair keeps the slack that the trunk gives
# and global route starts with about 40 ps on every core_clk family.
repair_timing -setup -setup_margin 30
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose
global_connect
check_supply_pins

# REPORT
estimate_parasitics -placement
report_stage cts
save_route_stage cts
