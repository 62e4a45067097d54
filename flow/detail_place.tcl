source [file join [file dirname [info script]] settings.tcl]
open_stage scan_stitch
set_routing_layers -signal $signal_layers

# ELECTRICAL REPAIR
# scan_en now drives every scan flop, so repair builds its buffer tree here along with the slew and load fixes.
estimate_parasitics -placement
repair_design
detailed_placement

# TIMING REPAIR
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
detailed_placement
check_placement -verbose
global_connect
check_supply_pins
run_hook POST_DETAIL_PLACE_TCL

# REPORT
estimate_parasitics -placement
report_design_area
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
    > [file join $reports_dir detail_place_setup.rpt]
report_worst_slack -max
report_tns

# The transmit pins are timed against their forwarded clocks, whose latency through the matched output stage
# only exists once the clock tree is built. The placed target holds for every other end, and the pins are
# reported apart, to be judged after the tree.
set worst_other ""
set worst_pin ""
foreach path [find_timing_paths -path_delay max -sort_by_slack -group_path_count 100 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {[regexp {^tx_(d|frm)} [get_full_name [get_property $path endpoint]]]} {
        if {$worst_pin eq "" || $slack < $worst_pin} {
            set worst_pin $slack
        }
    } elseif {$worst_other eq "" || $slack < $worst_other} {
        set worst_other $slack
    }
}
puts [format "Placed WNS %.1f ps against a target of %.1f ps, transmit pins %.1f ps before the tree" \
    $worst_other $placed_wns_target $worst_pin]
save_stage detail_place
