source [file join [file dirname [info script]] .. flow corners.tcl]
source [file join [file dirname [info script]] patch.tcl]

# DATABASE
# The base comes in as DEF with the moved pins already on their new nets and cut from their old wiring, and the
# spare inputs off their tie nets. Here nets only gain pins, so the router keeps their wiring and adds branches.
foreach lef $lef_files {
    read_lef $lef
}
read_def $::env(ECO_CUT_DEF)
read_corner_libraries
set ::clock_tree_built 1
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set block [ord::get_db_block]

# CONNECTIONS
# The layer range of the design stays that of the layout stages, so the router keeps every wire of release 1.2
# that it need not move.
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
global_route -start_incremental
foreach {net_name inst_name inputs} $eco_gates {
    if {[$block findNet $net_name] eq "NULL"} {
        odb::dbNet_create $block $net_name
    }
}
foreach {net_name inst_name inputs} $eco_gates {
    set inst [$block findInst $inst_name]
    $inst setDoNotTouch 0
    [$inst findITerm Y] connect [$block findNet $net_name]
    foreach {pin source} $inputs {
        [$inst findITerm $pin] connect [$block findNet $source]
    }
    $inst setDoNotTouch 1
}

# The new nets and those that gain a pin are held to the layers of the change by the router's own command.
# A net of release 1.2 that a gate drives keeps its upper wiring, so it is left out.
set eco_nets {}
foreach {net_name inst_name inputs} $eco_gates {
    if {[string match eco_* $net_name]} {
        lappend eco_nets $net_name
    }
    foreach {pin source} $inputs {
        lappend eco_nets $source
    }
}
foreach {inst_name pin net_name} $eco_moves {
    lappend eco_nets $net_name
}
set eco_nets [lsort -unique $eco_nets]
set eco_layers $::env(ECO_LAYERS)
source $::env(ECO_ROUTE_HOOK)
global_route -end_incremental

# ROUTE
detailed_route -output_drc [file join $route_reports route_drc.rpt] -verbose 1
write_db [file join $route_dir route.odb]
write_def [file join $route_dir route.def]
