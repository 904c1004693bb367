# ECO: timing repair on the routed layout

source [file dirname [info script]]/common.tcl

set ::clock_tree_built 1
load_stage eco_route
set block [ord::get_db_block]
set dir [stage_dir eco_repair]
file mkdir $dir
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(LAYER_ADJUSTMENT)
read_spef [stage_dir eco_route]/$::env(DESIGN_NAME).spef
report_timing_summary "extracted ECO routes"

# Repair only where the extracted timing misses, and only the paths that miss
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
if {$setup >= 0 && $hold >= 0} {
    log_step [format "no miss on the extracted routes (setup %.1f ps, hold %.1f ps): nothing to repair" $setup $hold]
} elseif {$::env(ECO_METAL_ONLY)} {
    # A metal-only ECO adds no cell, so its repair is spare buffers and inverters
    # taken in its edit script, not the repair command's new buffers
    report_worst_paths $dir/paths.rpt
    error [format "extracted routes miss (setup %.1f ps, hold %.1f ps); see %s and take spare buffers or inverters in the edit script" \
        $setup $hold $dir/paths.rpt]
} else {
    log_step [format "extracted routes miss (setup %.1f ps, hold %.1f ps): repairing the missing paths" $setup $hold]
    set masters [dict create]
    set locked {}
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    clear_route_markers
    global_route -start_incremental
    if {$setup < 0} {
        repair_timing -setup -setup_margin 0
    }
    if {$hold < 0} {
        repair_timing -hold -hold_margin 0
    }

    # Legalize only the new and resized cells
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
            lappend changed $inst
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement
    connect_supplies

    # Route the nets of those cells again
    set nets [dict create]
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set nets [$net getName] $net
            }
        }
    }
    dict for {name net} $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    log_step "[llength $changed] cells added or resized, [dict size $nets] nets to route again"
    global_route -end_incremental
    check_route_overflow "incremental global routes after repair"
    detailed_route -output_drc $dir/violations.rpt \
        -bottom_routing_layer [lindex [split $::env(SIGNAL_LAYERS) -] 0] \
        -top_routing_layer [lindex [split $::env(SIGNAL_LAYERS) -] 1] \
        -verbose 1
    extract_wires eco_repair
    report_timing_summary "repaired ECO routes"
}
report_worst_paths $dir/paths.rpt
save_stage eco_repair
