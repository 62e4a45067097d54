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

# PLACES BY QUERY
# A clock buffer is placed on a site of the row at y, or of the lowest row from y up that reaches x, and never
# inside a hard blockage. A partial blockage is accepted: the open tops of the reorder channels lie under one.
# A place in the open is firm, so that legalisation moves the cells around it and not the buffer.
proc place_on_row {inst x y {upward 0} {status FIRM}} {
    set master [$inst getMaster]
    set width [$master getWidth]
    set rows {}
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {$upward ? [$box yMin] >= $y : $y >= [$box yMin] && $y < [$box yMax]} {
            lappend rows [list [$box yMin] $row]
        }
    }
    foreach entry [lsort -integer -index 0 $rows] {
        set row [lindex $entry 1]
        set box [$row getBBox]
        set site [[$row getSite] getWidth]
        set origin [$box xMin]
        set site_x [expr {$origin + round(($x - $width / 2 - $origin) / double($site)) * $site}]
        if {$site_x < [$box xMin] || $site_x + $width > [$box xMax]} {
            continue
        }
        set cell [odb::Rect]
        $cell init $site_x [$box yMin] [expr {$site_x + $width}] [$box yMax]
        if {[hard_blockage_at $cell]} {
            error "[$inst getName]: ([expr {$x / 1000.0}], [expr {[$box yMin] / 1000.0}]) lies in a hard blockage"
        }
        $inst setLocation $site_x [$box yMin]
        $inst setPlacementStatus $status
        return
    }
    error "[$inst getName]: no row site at ([expr {$x / 1000.0}], [expr {$y / 1000.0}])[expr {$upward ? " or above" : ""}]"
}

proc hard_blockage_at {box} {
    foreach blockage [[ord::get_db_block] getBlockages] {
        set area [$blockage getBBox]
        if {![$blockage isSoft] && [$blockage getMaxDensity] == 0
            && [$box xMin] < [$area xMax] && [$box xMax] > [$area xMin]
            && [$box yMin] < [$area yMax] && [$box yMax] > [$area yMin]} {
            return 1
        }
    }
    return 0
}

# The gap beside a macro's clock pin, between its edge and the next macro of the row. Empty when the pin does
# not face another macro.
proc channel_of {inst pin_x} {
    set block [ord::get_db_block]
    set box [$inst getBBox]
    set west [expr {$pin_x - [$box xMin] < [$box xMax] - $pin_x}]
    set edge [expr {$west ? [$box xMin] : [$box xMax]}]
    set far ""
    foreach other [$block getInsts] {
        if {$other eq $inst || ![[$other getMaster] isBlock]} {
            continue
        }
        set other_box [$other getBBox]
        if {[$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} {
            continue
        }
        set other_edge [expr {$west ? [$other_box xMax] : [$other_box xMin]}]
        if {($west && $other_edge <= $edge || !$west && $other_edge >= $edge)
            && ($far eq "" || abs($other_edge - $edge) < abs($far - $edge))} {
            set far $other_edge
        }
    }
    if {$far eq ""} {
        return {}
    }
    return [list [expr {min($edge, $far)}] [expr {max($edge, $far)}]]
}

# SRAM CLOCK PINS
# Each SRAM clock pin gets its own strong buffer, which the tree then balances as one sink, and the wire to the
# pin gets three times the width to keep its edges short. A macro whose pin faces a channel of the row has its
# buffer on the first row above the row, over the middle of the channel, so that every reorder macro hangs on a
# drop of the same length down the channel. Lower down, the channel's open top is under a partial blockage,
# where legalisation takes no fixed cell. A macro in the open has its buffer beside the pin.
set sram_clock_master [[ord::get_db] findMaster $sram_clock_buffer]
set core_clock_net [[$block findBTerm core_clk] getNet]
create_ndr -name sram_clock -width *3 -spacing *2
set sram_index 0
set channel_buffers {}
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
    set channel [channel_of $inst $pin_x]
    if {$channel ne {}} {
        lassign $channel x0 x1
        set place_x [expr {($x0 + $x1) / 2 + ($pin_x < ($x0 + $x1) / 2 ? -1 : 1) * [$sram_clock_master getWidth]}]
        place_on_row $buffer $place_x [[$inst getBBox] yMax] 1
        dict lappend channel_buffers [list $x0 $x1] $buffer
    } else {
        set macro_box [$inst getBBox]
        set side [expr {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x ? -2 * $dbu : 2 * $dbu}]
        place_on_row $buffer [expr {$pin_x + $side}] $pin_y 0 PLACED
    }
    $buffer setDoNotTouch 1
    $net setDoNotTouch 1
    assign_ndr -ndr sram_clock -net [$net getName]
    lassign [$buffer getLocation] buffer_x buffer_y
    puts [format "SRAM clock: %s buffer at (%.2f, %.2f), %.1f um from its pin" [$inst getName] \
        [expr {$buffer_x / double($dbu)}] [expr {$buffer_y / double($dbu)}] \
        [expr {(abs($buffer_x - $pin_x) + abs($buffer_y - $pin_y)) / double($dbu)}]]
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
set channel_buffer_names {}
foreach buffer [concat {*}[dict values $channel_buffers]] {
    dict set channel_buffer_names [$buffer getName] 1
}
foreach iterm [$core_clock_net getITerms] {
    set name [[$iterm getInst] getName]
    if {[dict exists $channel_buffer_names $name]} {
        continue
    }
    if {[string match sram_clock_buf* $name]} {
        set name [sram_of [$iterm getInst]]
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

proc driver_of_net {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# REORDER SRAM CLOCKS
# The reorder SRAM buffers stand at the tops of their channels, each a long drop from its pin, and as sinks of
# the downlink tree they would hold it back. They hang on a branch of their own from the root instead, a tree
# of even branches over the channels: each node stands on the first row above the macro row, midway between
# the two halves of the channels below it. A buffer beside the root drives the node over all channels, which
# keeps the branch's long first wire off the root's net and so off the taps.
set reorder_channels [lsort -integer -index 0 [dict keys $channel_buffers]]
set row_top 0
foreach channel $reorder_channels {
    foreach buffer [dict get $channel_buffers $channel] {
        foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                set row_top [expr {max($row_top, [[[$iterm getInst] getBBox] yMax])}]
            }
        }
    }
}

# Arguments: channels in order, name of the node. Returns the input pins that the node's parent drives, and
# their x. A single channel needs no node: its buffers are driven from above.
proc sram_branch_node {channels name} {
    global channel_buffers row_top trunk_buffer
    if {[llength $channels] == 1} {
        lassign [lindex $channels 0] x0 x1
        set inputs [lmap buffer [dict get $channel_buffers [lindex $channels 0]] {$buffer findITerm A}]
        return [list $inputs [expr {($x0 + $x1) / 2}]]
    }
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $trunk_buffer] ${name}_buf]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    lappend ::trunk_nets $net
    set half [expr {[llength $channels] / 2}]
    lassign [sram_branch_node [lrange $channels 0 $half-1] ${name}0] west_inputs west_x
    lassign [sram_branch_node [lrange $channels $half end] ${name}1] east_inputs east_x
    foreach input [concat $west_inputs $east_inputs] {
        move_pin $input $net
    }
    set x [expr {($west_x + $east_x) / 2}]
    place_on_row $buffer $x $row_top 1
    $buffer setDoNotTouch 1
    return [list [list [$buffer findITerm A]] $x]
}

set sram_net [place_trunk_buffer core_clock_sram $root_net [expr {$root_x - 6 * $dbu}] $root_y]
lassign [sram_branch_node $reorder_channels core_clock_sram_node] sram_inputs
foreach input $sram_inputs {
    move_pin $input $sram_net
}

# Each node's distance to the buffers that it drives, for the tree stage's log.
foreach net $trunk_nets {
    if {![string match core_clock_sram* [$net getName]]} {
        continue
    }
    set driver_box [[driver_of_net $net] getBBox]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set box [[$iterm getInst] getBBox]
            lappend loads [format %.1f [expr {(abs([$box xMin] - [$driver_box xMin]) + \
                abs([$box yMin] - [$driver_box yMin])) / double($dbu)}]]
        }
    }
    puts "SRAM clock branch: [$net getName] drives loads at [join $loads {, }] um"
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
# The output flops, their XOR, the reset gate and the port buffer take the SLVT cells of the same footprints,
# in all lanes alike. The forwarded clock and the data pass the same cells but may switch through opposite
# edges and the other XOR input, and the faster cells narrow that spread. A scan input on a flop output gets a buffer of its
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
                foreach xor_load [[[$inst findITerm Y] getNet] getITerms] {
                    if {![$xor_load isInputSignal]} {
                        continue
                    }
                    set gate [$xor_load getInst]
                    lappend stage $gate
                    if {[$gate findITerm Y] ne "NULL"} {
                        foreach pin_load [[[$gate findITerm Y] getNet] getITerms] {
                            if {[$pin_load isInputSignal]} {
                                lappend stage [$pin_load getInst]
                            }
                        }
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
