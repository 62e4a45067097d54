#!/usr/bin/env tclsh

lassign $argv path limit
if {$path eq ""} {
    puts stderr "usage: slvt_share.tcl NETLIST.v|LAYOUT.def \[LIMIT_PERCENT\]"
    exit 2
}
if {$limit eq ""} {
    set limit 32.0
}
if {![file readable $path]} {
    puts stderr "slvt_share: cannot read $path"
    exit 2
}

# CELL NAMES
# Taps, fill and decap cells carry no logic and are not counted.
proc flavour {cell} {
    if {![regexp {_ASAP7_75t_(R|L|SL|SRAM)$} $cell -> tag]} {
        return ""
    }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {
        return ""
    }
    return $tag
}

# READ
set counts [dict create R 0 L 0 SL 0 SRAM 0]
set file [open $path]
if {[string match *.def $path]} {
    set inside 0
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*COMPONENTS\s} $line]} {
            set inside 1
        } elseif {[regexp {^\s*END\s+COMPONENTS} $line]} {
            set inside 0
        } elseif {$inside && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> cell]} {
            set tag [flavour $cell]
            if {$tag ne ""} {
                dict incr counts $tag
            }
        }
    }
} else {
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*(\S+_ASAP7_75t_\S+)\s+\S+\s*\(} $line -> cell]} {
            set tag [flavour $cell]
            if {$tag ne ""} {
                dict incr counts $tag
            }
        }
    }
}
close $file

# REPORT
set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} {
    puts "FAIL slvt_share: no ASAP7 standard cell found in $path"
    exit 1
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
puts [format "cells %d: RVT %d, LVT %d, SLVT %d, SRAM %d" $total \
    [dict get $counts R] [dict get $counts L] [dict get $counts SL] [dict get $counts SRAM]]
if {$share > $limit} {
    puts [format "FAIL slvt_share %.1f%% of cells are SLVT, over the limit of %.1f%%" $share $limit]
    exit 1
}
puts [format "PASS slvt_share %.1f%% of cells are SLVT, within the limit of %.1f%%" $share $limit]
