# Hold ECO on the routed layout: a delay buffer ahead of each named load pin

source [file dirname [info script]]/common.tcl

set ::clock_tree_built 1
load_stage route_detail
set block [ord::get_db_block]
set dir [stage_dir hold_eco]
file mkdir $dir
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(LAYER_ADJUSTMENT)
read_spef [stage_dir route_detail]/$::env(DESIGN_NAME).spef
report_timing_summary "detailed routes, before the hold ECO"

# The pins come from sign-off's hold report, where its port budgets, taken from
# the mean clock arrival on its own extraction, leave a path a few ps short
set pins [regexp -all -inline {\S+} $::env(HOLD_ECO_PINS)]
if {[llength $pins] == 0} {
    error "HOLD_ECO_PINS names no pin"
}
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
clear_route_markers
global_route -start_incremental
set added {}
foreach name $pins {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
        error "hold ECO: no pin $name"
    }
    set net [get_nets -of_objects $pin]
    log_step "hold ECO: $::env(HOLD_ECO_CELL) ahead of $name on [get_full_name $net]"
    lappend added [insert_buffer -buffer_cell $::env(HOLD_ECO_CELL) -load_pins $pin \
        -buffer_name hold_eco -net_name hold_eco_net]
}

# Legalize the new cells alone, and route their nets
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $masters [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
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
set nets [dict create]
foreach inst [$block getInsts] {
    if {[dict exists $masters [$inst getName]]} {
        continue
    }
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
log_step "hold ECO: [llength $added] buffers added, [dict size $nets] nets to route again"
global_route -end_incremental
check_route_overflow "incremental global routes after the hold ECO"
detailed_route -output_drc $dir/violations.rpt \
    -bottom_routing_layer [lindex [split $::env(SIGNAL_LAYERS) -] 0] \
    -top_routing_layer [lindex [split $::env(SIGNAL_LAYERS) -] 1] \
    -verbose 1
extract_wires hold_eco
report_timing_summary "detailed routes, after the hold ECO"
report_worst_paths $dir/paths.rpt
save_stage hold_eco
