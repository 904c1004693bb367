# Detailed routing

source [file dirname [info script]]/common.tcl

set ::clock_tree_built 1
load_stage $::env(ROUTE_DETAIL_FROM)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# Route on the guides of the global route
detailed_route -output_drc [stage_dir route_detail]/violations.rpt \
    -bottom_routing_layer [lindex [split $::env(SIGNAL_LAYERS) -] 0] \
    -top_routing_layer [lindex [split $::env(SIGNAL_LAYERS) -] 1] \
    -verbose 1

# Judge the routes
extract_wires route_detail
report_timing_summary "detailed routes"
report_clocks "detailed routes"
report_worst_paths [stage_dir route_detail]/paths.rpt

save_stage route_detail
