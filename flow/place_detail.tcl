# Timing repair and legal placement

source [file dirname [info script]]/common.tcl

load_stage scan_stitch
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
estimate_parasitics -placement
report_timing_summary "before repair"

# Buffer the ports, repair limits, then setup at the slow corner
buffer_ports -inputs -outputs
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

# Legalize and clean up
detailed_placement
improve_placement

# Spare cells for later metal-only fixes, where the layout asks for them (the
# 1.4 GHz grade; release 1.0 has none, and 1.1 placed its own in its ECO)
if {[info exists ::env(SPARE_CELLS)] && $::env(SPARE_CELLS) eq "1"} {
    source [file dirname [info script]]/spares.tcl
    set clusters [place_spare_cells]
    log_step "$clusters spare clusters placed"
}
check_placement
connect_supplies

# Judge the placement
estimate_parasitics -placement
report_utilization "detailed placement"
report_timing_summary "detailed placement"
report_design_area
report_worst_paths [stage_dir place_detail]/paths.rpt
report_congestion place_detail

save_stage place_detail
