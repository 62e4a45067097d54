source [file join [file dirname [info script]] corners.tcl]
open_route_stage [file join $route_dir cts.odb]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SPARE GROUPS
# Each group holds the gates that a metal-only change most often needs, with every input on the group's own
# tie cell. The flop's clock is tied too, so the clock tree never sees it until a change connects it.
set spare_group {
    nand2 NAND2x1_ASAP7_75t_R
    nor2 NOR2x1_ASAP7_75t_R
    inv0 INVx2_ASAP7_75t_R
    inv1 INVx2_ASAP7_75t_R
    buf BUFx2_ASAP7_75t_R
    flop SDFHx1_ASAP7_75t_R
}
set spare_tie TIELOx1_ASAP7_75t_R
set spare_area_share 0.005
set spare_keepout 4.0                  ;# um from macros and the core edge

set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![$master isFiller]} {
        set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
}
set group_area [expr {[[[ord::get_db] findMaster $spare_tie] getArea] / double($dbu * $dbu)}]
dict for {role master_name} $spare_group {
    set master [[ord::get_db] findMaster $master_name]
    set group_area [expr {$group_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set group_count [expr {int(ceil($spare_area_share * $cell_area / $group_area))}]

# PLACES
# Candidate places lie on a square grid over the core. Those off the rows, in a placement blockage or within
# the keep-out of a macro are dropped, and the grid is refined until there are enough places for every group.
set core [$block getCoreArea]
set row_boxes {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend row_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set keepout [expr {int($spare_keepout * $dbu)}]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [expr {[$box xMin] - $keepout}] [expr {[$box yMin] - $keepout}] \
            [expr {[$box xMax] + $keepout}] [expr {[$box yMax] + $keepout}]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc inside_any {x y boxes} {
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return 1
        }
    }
    return 0
}

proc free_places {core keepout macro_boxes row_boxes steps} {
    set places {}
    set x0 [expr {[$core xMin] + $keepout}]
    set y0 [expr {[$core yMin] + $keepout}]
    set width [expr {[$core xMax] - $keepout - $x0}]
    set height [expr {[$core yMax] - $keepout - $y0}]
    for {set row 0} {$row < $steps} {incr row} {
        for {set column 0} {$column < $steps} {incr column} {
            set x [expr {$x0 + int(($column + 0.5) * $width / $steps)}]
            set y [expr {$y0 + int(($row + 0.5) * $height / $steps)}]
            if {![inside_any $x $y $macro_boxes] && [inside_any $x $y $row_boxes]
                && [inside_any [expr {$x + $::group_span}] $y $row_boxes]} {
                lappend places [list $x $y]
            }
        }
    }
    return $places
}

set group_span [expr {int(ceil($group_area / 0.27 * $dbu))}]
set steps 2
set places [free_places $core $keepout $macro_boxes $row_boxes $steps]
while {[llength $places] < $group_count} {
    incr steps
    set places [free_places $core $keepout $macro_boxes $row_boxes $steps]
}

# Every other place is taken in turn until the count is reached, which spreads the groups over the free area.
set chosen {}
set stride [expr {double([llength $places]) / $group_count}]
for {set index 0} {$index < $group_count} {incr index} {
    lappend chosen [lindex $places [expr {int($index * $stride)}]]
}

# GROUPS
set fixed_cells {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend fixed_cells $inst
    }
}

set group_index 0
foreach place $chosen {
    lassign $place x y
    set prefix spare_g$group_index
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster $spare_tie] ${prefix}_tie]
    set tie_net [odb::dbNet_create $block ${prefix}_low]
    [$tie findITerm L] connect $tie_net
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    set offset [[$tie getMaster] getWidth]
    dict for {role master_name} $spare_group {
        set master [[ord::get_db] findMaster $master_name]
        set inst [odb::dbInst_create $block $master ${prefix}_$role]
        foreach mterm [$master getMTerms] {
            if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
                [$inst findITerm [$mterm getName]] connect $tie_net
            }
        }
        $inst setLocation [expr {$x + $offset}] $y
        $inst setPlacementStatus PLACED
        if {$role ne "flop"} {
            $inst setDoNotTouch 1
        }
        set offset [expr {$offset + [$master getWidth]}]
    }
    $tie setDoNotTouch 1
    $tie_net setDoNotTouch 1
    incr group_index
}
puts [format "Spares: %d groups of %.3f um2, %.1f um2 in all, %.2f%% of %.0f um2 of cells" \
    $group_count $group_area [expr {$group_count * $group_area}] \
    [expr {100.0 * $group_count * $group_area / $cell_area}] $cell_area]

# LEGAL PLACES
# Only the spares may move while they are legalized.
foreach inst $fixed_cells {
    $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $fixed_cells {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
check_supply_pins

set moved 0.0
set group_index 0
foreach place $chosen {
    lassign $place x0 y0
    lassign [[$block findInst spare_g${group_index}_tie] getLocation] x y
    set moved [expr {max($moved, (abs($x - $x0) + abs($y - $y0)) / double($dbu))}]
    incr group_index
}
puts [format "Spares: legalizing moved a tie cell %.2f um at most" $moved]

# REPORT
estimate_parasitics -placement
report_stage spares
save_route_stage spares
