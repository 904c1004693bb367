# ECO: routing

source [file dirname [info script]]/common.tcl

set ::clock_tree_built 1
set from $::env(ECO_ROUTE_FROM)
load_stage $from
set block [ord::get_db_block]
set dir [stage_dir eco_route]
file mkdir $dir
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(LAYER_ADJUSTMENT)

# Take the routes of the start and open a session of edits
clear_route_markers
global_route -start_incremental

# Destroy the wires of every net whose pins changed or moved, and reconnect one of its
# pins, so that the session sees the net as edited. The edits of the earlier ECO steps
# ran in sessions of their own.
set nets {}
foreach name [split [string trim [read [open [stage_dir $from]/touched_nets.txt]]] \n] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    set iterms [$net getITerms]
    if {[llength $iterms]} {
        set iterm [lindex $iterms 0]
        set inst [$iterm getInst]
        set held [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $iterm disconnect
        $iterm connect $net
        $inst setDoNotTouch $held
    }
    lappend nets $net
}
log_step "[llength $nets] nets to route again"

# Route the edited nets; detailed routing starts only without overflow
global_route -end_incremental
check_route_overflow "incremental global routes"

detailed_route -output_drc $dir/violations.rpt \
    -bottom_routing_layer [lindex [split $::env(SIGNAL_LAYERS) -] 0] \
    -top_routing_layer [lindex [split $::env(SIGNAL_LAYERS) -] 1] \
    -verbose 1

# Judge the routes
extract_wires eco_route
report_timing_summary "ECO routes"
report_clocks "ECO routes"
report_worst_paths $dir/paths.rpt

save_stage eco_route
