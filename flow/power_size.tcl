# Power recovery by sizing on the global routes

source [file dirname [info script]]/common.tcl

set ::clock_tree_built 1
load_stage route_global
set block [ord::get_db_block]
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(LAYER_ADJUSTMENT)
global_route -start_incremental
estimate_parasitics -global_routing
report_timing_summary "before sizing"

# Note every cell's master, to find what the recovery changed
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}

# Give the slack above the floor to power. The floor stands in for the gap
# between the global-route estimate and the extracted routes. Buffers stay, since
# taking out a port buffer leaves a port on logic.
repair_timing -recover_power 100 -setup_margin $::env(POWER_SETUP_FLOOR) -skip_vt_swap -skip_buffer_removal

# Mend hold where the smaller cells broke it. Global routing repaired hold with
# its margin, and a margin here would buy buffers for ends that meet it already.
repair_timing -hold -hold_margin 0

# Collect the resized and added cells and their nets
set changed {}
set nets [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
        continue
    }
    lappend changed $inst
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set nets [$net getName] $net
        }
    }
}
log_step "[llength $changed] cells resized or added, [dict size $nets] nets to route again"

# Legalize the changed cells alone: the others stay where they were routed
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
foreach inst $changed {
    $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement
connect_supplies

# Route the nets of the changed cells again
global_route -end_incremental
check_route_overflow "incremental global routes"

estimate_parasitics -global_routing
report_utilization "sized"
report_timing_summary "sized"
report_clocks "sized"
report_worst_paths [stage_dir power_size]/paths.rpt

save_stage power_size
