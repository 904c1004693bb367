# Worst path into each unit

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
read_def $::env(STAGE_DEF)
read_spef $::env(STAGE_SPEF)
set clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Report the worst setup path that ends in each unit
set units {u_input u_linebuf u_census_left u_census_right u_cost_array u_cell_accum u_finalizer
           u_window_merge u_chain u_ring u_cdc}
puts [format "%-16s %9s  %-60s %s" unit slack_ps startpoint endpoint]
foreach unit $units {
    set cells [get_cells -quiet ${unit}.*]
    if {[llength $cells] == 0} {
        error "no cell of $unit in the layout"
    }
    set paths [find_timing_paths -to $cells -path_delay max -group_path_count 1]
    if {[llength $paths] == 0} {
        error "no timed path ends in $unit"
    }
    set path [lindex $paths 0]
    puts [format "%-16s %9.1f  %-60s %s" $unit [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
