# Scan flop swap

source [file dirname [info script]]/common.tcl

# Constraints are read after the swap, so that they name the new flops
load_stage floorplan 0
set block [ord::get_db_block]
set db [ord::get_db]

# Tie the scan pins low until the chains are stitched
set tie_master [$db findMaster $::env(TIE_LO_CELL)]
set tie [odb::dbInst_create $block $tie_master scan_tie_lo]
set tie_net [odb::dbNet_create $block scan_tie_lo]
[$tie findITerm L] connect $tie_net

# Replace every plain flop by the scan flop of the same drive and threshold.
# The masters differ in pin count, so each flop is made anew under its own name.
set swapped 0
set kept [dict create]
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} $name -> drive flavour]} {
        if {[string match DFF* $name] || [string match DHL* $name] || [string match DLL* $name]} {
            dict incr kept $name
        }
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if {$scan_master eq "NULL"} {
        error "no scan twin for $name"
    }
    set inst_name [$inst getName]
    set nets [dict create]
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $scan_master $inst_name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $tie_net
    [$scan findITerm SI] connect $tie_net
    incr swapped
}
log_step "$swapped flops swapped for scan flops"
dict for {name count} $kept {
    log_step "left as it is: $count $name"
}
if {[dict size $kept]} {
    error "sequential cells without a scan twin remain"
}

report_utilization "scan flops"
save_stage scan_swap
