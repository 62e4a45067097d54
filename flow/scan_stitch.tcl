source [file join [file dirname [info script]] settings.tcl]
open_stage place

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CHAIN ORDER
# A chain runs south down the west half of its group and back north up the east half, in bands that alternate
# direction, so that it starts and ends near its pins on the north edge.
proc flop_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc serpentine {insts band_height direction} {
    set keyed {}
    foreach inst $insts {
        lassign [flop_center $inst] x y
        set band [expr {int(floor($y / $band_height))}]
        if {$direction eq "south"} {
            set band [expr {-$band}]
        }
        set along [expr {($band % 2 == 0) ? $x : -$x}]
        lappend keyed [list $band $along $inst]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}

proc chain_order {insts band_height} {
    set by_x {}
    foreach inst $insts {
        lappend by_x [list [lindex [flop_center $inst] 0] $inst]
    }
    set by_x [lsort -real -index 0 $by_x]
    set half [expr {[llength $by_x] / 2}]
    set west {}
    set east {}
    foreach item [lrange $by_x 0 [expr {$half - 1}]] {
        lappend west [lindex $item 1]
    }
    foreach item [lrange $by_x $half end] {
        lappend east [lindex $item 1]
    }
    return [concat [serpentine $west $band_height south] [serpentine $east $band_height north]]
}

# Splits a list of flops into equal groups along one axis, west to east or north to south.
proc split_groups {insts count axis} {
    set keyed {}
    foreach inst $insts {
        lassign [flop_center $inst] x y
        lappend keyed [list [expr {$axis eq "x" ? $x : -$y}] $inst]
    }
    set keyed [lsort -real -index 0 $keyed]
    set groups {}
    set total [llength $keyed]
    for {set group 0} {$group < $count} {incr group} {
        set first [expr {$group * $total / $count}]
        set last [expr {($group + 1) * $total / $count - 1}]
        set members {}
        foreach item [lrange $keyed $first $last] {
            lappend members [lindex $item 1]
        }
        lappend groups $members
    }
    return $groups
}

# DOMAINS
# Every scan flop belongs to exactly one clock, found through the timer, so that no chain crosses a domain.
set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        dict set scan_flops [$inst getName] $inst
    }
}
set chains {}
set assigned {}
dict for {clock count} $scan_chains {
    set members {}
    foreach cell [all_registers -rise_clock [get_clocks $clock] -cells] {
        set name [[sta::sta_to_db_inst $cell] getName]
        if {[dict exists $scan_flops $name]} {
            if {[dict exists $assigned $name]} {
                error "scan flop $name is clocked by both [dict get $assigned $name] and $clock"
            }
            dict set assigned $name $clock
            lappend members [dict get $scan_flops $name]
        }
    }
    set axis [expr {$clock eq "core_clk" ? "x" : "y"}]
    foreach group [split_groups $members $count $axis] {
        lappend chains [list $clock $group]
    }
}
if {[dict size $assigned] != [dict size $scan_flops]} {
    error "[expr {[dict size $scan_flops] - [dict size $assigned]}] scan flops are clocked by none of the scan clocks"
}

# STITCH
# The transmit pin stages are dont_touch to keep repair off them, so that mark is lifted for the scan
# connection alone.
proc connect_scan {iterm net} {
    set inst [$iterm getInst]
    set inst_kept [$inst isDoNotTouch]
    set net_kept [$net isDoNotTouch]
    $inst setDoNotTouch 0
    $net setDoNotTouch 0
    $iterm connect $net
    $inst setDoNotTouch $inst_kept
    $net setDoNotTouch $net_kept
}

set chain_file [open [file join $results_dir scan_chains.txt] w]
puts $chain_file "chain clock length first last"
set chain_index 0
foreach chain $chains {
    lassign $chain clock members
    set ordered [chain_order $members $scan_band_height]

    # A chain must not end on the first stage of a synchroniser, so the last other flop is moved to the end.
    if {[string match $synchroniser_first_stage [[lindex $ordered end] getName]]} {
        for {set position [expr {[llength $ordered] - 2}]} {$position >= 0} {incr position -1} {
            if {![string match $synchroniser_first_stage [[lindex $ordered $position] getName]]} {
                break
            }
        }
        if {$position < 0} {
            error "chain $chain_index holds only synchroniser first stages"
        }
        set moved [lindex $ordered $position]
        set ordered [concat [lreplace $ordered $position $position] [list $moved]]
    }

    set scan_in [$block findBTerm "scan_in\[$chain_index\]"]
    set scan_out [$block findBTerm "scan_out\[$chain_index\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        error "no scan ports for chain $chain_index"
    }
    set previous_net [$scan_in getNet]
    if {$previous_net eq "NULL"} {
        set previous_net [odb::dbNet_create $block "scan_in_$chain_index"]
        $scan_in connect $previous_net
    }
    foreach inst $ordered {
        connect_scan [$inst findITerm SI] $previous_net
        set output [$inst findITerm QN]
        set previous_net [$output getNet]
        if {$previous_net eq "NULL"} {
            set previous_net [odb::dbNet_create $block "[$inst getName]_scan_q"]
            $output connect $previous_net
        }
    }

    # The port was tied low in the RTL. Its tie cell goes once nothing else uses it.
    set tied_net [$scan_out getNet]
    $scan_out disconnect
    if {$tied_net ne "NULL"} {
        set loads 0
        set drivers {}
        foreach iterm [$tied_net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend drivers [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads == 0 && [llength [$tied_net getBTerms]] == 0} {
            foreach driver $drivers {
                odb::dbInst_destroy $driver
            }
            odb::dbNet_destroy $tied_net
        }
    }
    $scan_out connect $previous_net

    puts $chain_file "$chain_index $clock [llength $ordered] [[lindex $ordered 0] getName] [[lindex $ordered end] getName]"
    puts "Scan: chain $chain_index on $clock, [llength $ordered] flops"
    incr chain_index
}
close $chain_file
if {[$block findBTerm "scan_in\[$chain_index\]"] ne "NULL"} {
    error "the block has more scan ports than the $chain_index chains of the settings"
}

run_hook POST_SCAN_STITCH_TCL
save_stage scan_stitch
write_verilog [file join $results_dir sennar_fhp.placed.v]

# CHECKS
# With the chains stitched every register input and output port must be timed. check_setup also lists two
# kinds of endpoint that are timed otherwise: the forwarded clock ports, which carry their own generated clocks,
# and the first stage of the register-request synchroniser, whose only path is bounded by set_max_delay.
set unconstrained_file [file join $reports_dir scan_stitch_unconstrained.rpt]
catch {check_setup -verbose -unconstrained_endpoints > $unconstrained_file}
set report [open $unconstrained_file]
set open_endpoints {}
foreach line [split [read $report] "\n"] {
    if {![regexp {^  (\S+)$} $line -> endpoint]} {
        continue
    }
    if {[llength [get_clocks -quiet $endpoint]] > 0} {
        continue
    }
    set object [get_pins -quiet $endpoint]
    if {[llength $object] == 0} {
        set object [get_ports -quiet $endpoint]
    }
    if {![catch {find_timing_paths -to $object} paths] && [llength $paths] > 0} {
        continue
    }
    lappend open_endpoints $endpoint
}
close $report
if {[llength $open_endpoints] > 0} {
    error "[llength $open_endpoints] unconstrained endpoints, first [lindex $open_endpoints 0], listed in $unconstrained_file"
}
