source [file join [file dirname [info script]] patch.tcl]
read_db $::env(ECO_BASE_DB)
set block [ord::get_db_block]

# PINS THAT LEAVE THEIR NETS
# The moved pins, and every spare input that a gate takes off its group's tie net.
set leaving {}
set destination [dict create]
foreach {inst_name pin new_net} $eco_moves {
    set iterm [[$block findInst $inst_name] findITerm $pin]
    lappend leaving $iterm
    dict set destination $iterm $new_net
}
foreach {net_name inst_name inputs} $eco_gates {
    set inst [$block findInst $inst_name]
    foreach {pin source} $inputs {
        lappend leaving [$inst findITerm $pin]
    }
}

# A pin is given by its box and the layers of its shapes, since some pins reach M2.
proc box_of {iterm} {
    set box [$iterm getBBox]
    set layers {}
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach shape [$mpin getGeometry] {
            set layer [$shape getTechLayer]
            if {$layer ne "NULL"} {
                lappend layers "\"[$layer getName]\""
            }
        }
    }
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] "\[[join [lsort -unique $layers] ,]\]"]
}

set removed [dict create]
foreach iterm $leaving {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] is on no net"
    }
    dict lappend removed [$net getName] $iterm
}

# JSON
set lines {}
dict for {net_name iterms} $removed {
    set removed_boxes [lmap iterm $iterms {box_of $iterm}]
    set kept_boxes {}
    foreach iterm [[$block findNet $net_name] getITerms] {
        if {$iterm ni $iterms} {
            lappend kept_boxes [box_of $iterm]
        }
    }
    set removed_text [join [lmap box $removed_boxes {format {[%s]} [join $box ,]}] ,]
    set pins_text [join [lmap iterm $iterms {
        format {["%s", "%s", "%s"]} [string map {\\ \\\\} [[$iterm getInst] getName]] [[$iterm getMTerm] getName] \
            [expr {[dict exists $destination $iterm] ? [dict get $destination $iterm] : ""}]
    }] ,]
    set kept_text [join [lmap box $kept_boxes {format {[%s]} [join $box ,]}] ,]
    lappend lines [format {  "%s": {"pins": [%s], "removed": [%s], "kept": [%s]}} $net_name $pins_text $removed_text \
        $kept_text]
}
set handle [open $::env(ECO_PINS) w]
puts $handle "\{\n[join $lines ",\n"]\n\}"
close $handle
puts "Cut pins: [llength $leaving] pins leave [dict size $removed] nets"
