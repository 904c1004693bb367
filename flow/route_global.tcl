# Global routing

source [file dirname [info script]]/common.tcl

set ::clock_tree_built 1
load_stage cts
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(LAYER_ADJUSTMENT)

# Route, time on the routes and repair. Detailed routing starts only from
# routes without overflow, so congestion stops the stage.
clear_route_markers
global_route -congestion_report_file [stage_dir route_global]/congestion.rpt -verbose
check_route_overflow "global routes"
estimate_parasitics -global_routing
report_timing_summary "global routes"

# Mend slew and load on the routes, with a margin for the extracted wires. Hold and
# setup repair after the tree leave rebuffered nets that no earlier step checks.
# The functional constraints hold scan_en at 0, which hides its tree from the repair:
# free it for this step, since shift mode sees those nets.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement
connect_supplies

# Route again where the repairs moved cells
clear_route_markers
global_route -start_incremental
global_route -end_incremental
check_route_overflow "incremental global routes"

estimate_parasitics -global_routing
report_utilization "global routes"
report_timing_summary "global routes, repaired"
report_clocks "global routes"
report_worst_paths [stage_dir route_global]/paths.rpt

save_stage route_global
