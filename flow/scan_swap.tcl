source [file join [file dirname [info script]] settings.tcl]
open_stage pdn

# SCAN FLOPS
# Each rising-edge flop becomes the scan flop of the same drive and threshold, under its own name so that
# equivalence and sign-off still find the register. SE goes to scan_en; SI stays open until the chains are
# stitched after global placement. Falling-edge flops and the reset synchronisers (asynchronous reset) have no
# scan twin and are left as they are.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "no net scan_en"
}

set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(DFF[A-Z]*x[0-9p]+)_ASAP7_75t_([A-Z]+)$} $master_name -> flop_kind vt]} {
        continue
    }
    if {![dict exists $scan_flop_map $flop_kind]} {
        dict incr kept $master_name
        continue
    }
    set scan_master [$db findMaster "[dict get $scan_flop_map $flop_kind]_ASAP7_75t_$vt"]
    if {$scan_master eq "NULL"} {
        error "no scan master for $master_name"
    }

    set name [$inst getName]
    set connections {}
    foreach pin {CLK D QN} {
        dict set connections $pin [[$inst findITerm $pin] getNet]
    }
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $connections {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
}

puts "Scan: $swapped flops swapped for scan flops"
dict for {master_name count} $kept {
    puts "Scan: $count $master_name kept without scan"
}
foreach master_name [dict keys $kept] {
    if {[string match DFFHQx4_* $master_name]} {
        error "the netlist holds $master_name, a rising-edge flop whose scan twin has the opposite output"
    }
}

global_connect
run_hook POST_SCAN_SWAP_TCL
save_stage scan_swap
