# Timing of one stage's layout at SS: setup WNS and TNS, hold, cells, SLVT
# share and the worst setup path into each unit. STAGE_DB names the stage's
# database; a routed stage gives STAGE_SPEF, the others are timed on the
# placement estimate, and clocks are propagated once the tree is built.

foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
read_db $::env(STAGE_DB)
set stage $::env(STAGE)
set clock_tree_built [expr {$stage ni {place_global scan_stitch place_detail}}]
read_sdc $::env(SDC_FILE)
if {$clock_tree_built} {
    set_propagated_clock [all_clocks]
}
source $::env(RC_SCRIPT)
set_wire_rc -clock -layer M5
if {[info exists ::env(STAGE_SPEF)] && $::env(STAGE_SPEF) ne ""} {
    read_spef $::env(STAGE_SPEF)
    set parasitics "extracted ([file tail $::env(STAGE_SPEF)])"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

# Cells and SLVT share of the standard cells, fill, taps and spares aside
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} $master]} {
        continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL $master]} {
        incr slvt
    }
}
# Overflow: gcell edges over their adjusted capacity in the stage's own global
# route, kept as markers in the database; other stages route nothing
if {$stage in {place_global place_detail route_global}} {
    set category [[ord::get_db_block] findMarkerCategory "Global route"]
    set overflow [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}]
} else {
    set overflow -
}
puts [format "stage %s: %s, period %s ps" $stage $parasitics \
    [get_property [get_clocks core_clk] period]]
puts [format "figures %-13s setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f overflow %s cells %d slvt_pct %.2f" \
    $stage [worst_slack -max] [total_negative_slack -max] [worst_slack -min] $overflow $cells [expr {100.0 * $slvt / $cells}]]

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

# Report the worst setup path through each group of ports
puts [format "%-16s %9s %9s  %-60s %s" ports slack_ps arrival_ps startpoint endpoint]
foreach {direction pattern} {from pix_* from chain_in_* from ring_in_* to chain_out_* to ring_out_*} {
    set paths [find_timing_paths -$direction [get_ports $pattern] -path_delay max -group_path_count 1]
    if {[llength $paths] == 0} {
        error "no timed path $direction $pattern"
    }
    set path [lindex $paths 0]
    puts [format "%-16s %9.1f %9.1f  %-60s %s" "$direction $pattern" [get_property $path slack] \
        [get_property $path arrival] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
}
