# Global placement

source [file dirname [info script]]/common.tcl

load_stage pdn
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# Lift the scan pins off their tie while the cells are spread. A net of
# 22,000 pins would pull the whole design toward the middle of the die.
set block [ord::get_db_block]
set tie_net [$block findNet scan_tie_lo]
set tied {}
foreach iterm [$tie_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend tied $iterm
    }
}
foreach iterm $tied {
    $iterm disconnect
}

# Place for timing and room for routes. PLACE_ROUTABILITY_TARGET, where a build
# sets it, is the share of a gcell edge's capacity that cells swell to leave free
# for routes (the placer aims at 1.0 without it).
set place_args [list -timing_driven -routability_driven \
    -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)]
if {[info exists ::env(PLACE_ROUTABILITY_TARGET)] && $::env(PLACE_ROUTABILITY_TARGET) ne ""} {
    lappend place_args -routability_target_rc_metric $::env(PLACE_ROUTABILITY_TARGET)
}
global_placement {*}$place_args

foreach iterm $tied {
    $iterm connect $tie_net
}

# Hold the design to its constraints, macros and supplies
check_timing_setup
check_macros
check_supplies

# Judge the placement
estimate_parasitics -placement
report_utilization "global placement"
report_timing_summary "global placement"
file mkdir [stage_dir place_global]
report_worst_paths [stage_dir place_global]/paths.rpt
report_congestion place_global

save_stage place_global
