# Shared layout procedures

set_thread_count $::env(NUM_CORES)

proc stage_dir {stage} {
    return $::env(DPD_BUILD)/$stage
}

proc log_step {text} {
    puts "== [clock format [clock seconds] -format %H:%M:%S] $text"
}

# Read the kit views of both corners
proc read_libraries {} {
    define_corners ss ff
    foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
        read_liberty -corner ss $lib
    }
    foreach lib [concat $::env(FAST_LIBS) $::env(MACRO_LIBS)] {
        read_liberty -corner ff $lib
    }
}

proc read_physical {} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
}

proc read_constraints {} {
    read_sdc $::env(SDC_FILE)
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
    source $::env(RC_SCRIPT)

    # Price clock wires as M5, where the trunks run, not at the platform's 51 ohm/um
    set_wire_rc -clock -layer M5
    set_dont_use $::env(DONT_USE_CELLS)
}

# Open the previous stage
proc load_stage {stage {constraints 1}} {
    log_step "reading $stage"
    read_libraries
    read_db [stage_dir $stage]/$::env(DESIGN_NAME).odb
    if {$constraints} {
        read_constraints
    }
}

# Write the checkpoint of a stage
proc save_stage {stage {name {}}} {
    set dir [stage_dir [expr {$name eq {} ? $stage : $name}]]
    file mkdir $dir
    write_db $dir/$::env(DESIGN_NAME).odb
    write_def $dir/$::env(DESIGN_NAME).def
    log_step "wrote $dir"
}

# Join the supply pins of all cells, new ones too
proc connect_supplies {} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    global_connect
}

# Extract the routed wires and time with them
proc extract_wires {stage} {
    set spef [stage_dir $stage]/$::env(DESIGN_NAME).spef
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
}

# Drop the congestion markers of an earlier global route. The database keeps
# them, and a later route that finds no congestion reports the old ones.
proc clear_route_markers {} {
    set category [[ord::get_db_block] findMarkerCategory "Global route"]
    if {$category ne "NULL"} {
        odb::dbMarkerCategory_destroy $category
    }
}

# Stop where a global route left any gcell edge over its adjusted capacity.
# The router counts such an edge as routable while raw tracks are free, and
# does not stop by itself.
proc check_route_overflow {label} {
    set category [[ord::get_db_block] findMarkerCategory "Global route"]
    set count [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}]
    if {$count > 0} {
        error "$label: $count congestion markers; detailed routing starts only without overflow"
    }
    log_step "$label: no gcell edge over its adjusted capacity"
}

# Congestion of a trial global route, for judging a placement
proc report_congestion {stage} {
    clear_route_markers
    set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(LAYER_ADJUSTMENT)
    global_route -allow_congestion -congestion_report_file [stage_dir $stage]/congestion.rpt
}

proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Standard cell area with taps, without macros and fill, in um2
proc cell_area {} {
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            continue
        }
        if {[$master getType] eq "CORE_SPACER"} {
            continue
        }
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    return $area
}

proc macro_area {} {
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        }
    }
    return $area
}

proc core_area {} {
    set core [[ord::get_db_block] getCoreArea]
    return [expr {[microns [$core dx]] * [microns [$core dy]]}]
}

proc report_utilization {label} {
    set cells [cell_area]
    set macros [macro_area]
    set core [core_area]
    log_step [format "%s: cells %.0f um2, macros %.0f um2, core %.0f um2, utilization %.1f%%" \
        $label $cells $macros $core [expr {100.0 * ($cells + $macros) / $core}]]
}

# Worst slack and total negative slack, setup and hold, over both corners
proc report_timing_summary {label} {
    log_step "$label timing"
    report_worst_slack -max
    report_tns -max
    report_worst_slack -min
    report_tns -min
}

# Insertion delay and skew, one corner at a time and without derates; the
# derates are an on-chip variation allowance of their own, not tree skew
proc report_clocks {label} {
    unset_timing_derate
    foreach corner {ss ff} {
        log_step "$label clocks at $corner, no derates"
        report_clock_latency -corner $corner
    }
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
}

proc report_worst_paths {file} {
    report_checks -path_delay max -corner ss -group_path_count 5 -sort_by_slack \
        -fields {slew cap fanout} -digits 1 > $file
    report_checks -path_delay min -corner ff -group_path_count 5 -sort_by_slack -digits 1 >> $file
}

# Static drop on both rails at both corners, fed along the M9 pins
proc report_ir_drop {stage} {
    set block [ord::get_db_block]
    set m9 [[[ord::get_db] getTech] findLayer M9]

    # The platform leaves M8 and M9 without resistance
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-1
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-1

    # Give each SRAM the power of the plan
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $::env(SRAM_MASTER)} {
            foreach corner {ss ff} {
                set_pdnsim_inst_power -inst [$inst getName] -power 1.0e-3 -corner $corner
            }
        }
    }
    # No workload is read here: every net and input toggles 0.2 times a cycle
    set_power_activity -global -activity 0.2
    set_power_activity -input -activity 0.2

    # Feed each rail along its M9 pins, a point every 4 um

    foreach net_name {VDD VSS} {
        foreach corner {ss ff} volts {0.63 0.77} {
            set sources [stage_dir $stage]/${net_name}_$corner.sources
            set level [expr {$net_name eq "VDD" ? $volts : 0}]
            set file [open $sources w]
            foreach swire [[$block findNet $net_name] getSWires] {
                foreach box [$swire getWires] {
                    if {[$box isVia] || [$box getTechLayer] ne $m9} {
                        continue
                    }
                    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
                    set size [microns [$box getDX]]
                    for {set y [expr {[$box yMin] + [dbu 2]}]} {$y < [$box yMax]} {incr y [dbu 4]} {
                        puts $file "$x,[microns $y],$size,$level"
                    }
                }
            }
            close $file
            log_step "$net_name drop at $corner"
            analyze_power_grid -net $net_name -corner $corner -vsrc $sources \
                -voltage_file [stage_dir $stage]/${net_name}_$corner.voltage.csv
        }
    }
}

# Fail on an endpoint or clock that no constraint reaches. An endpoint that the
# timer lists as unconstrained but that a set_max_delay bounds (the reset
# synchronizers' first stages) is reported and passes.
proc check_timing_setup {} {
    sta::redirect_string_begin
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops \
        -generated_clocks
    set text [sta::redirect_string_end]
    set faults 0
    set section ""
    foreach line [split $text "\n"] {
        if {[regexp {^Warning: (.*)$} $line -> section]} {
            continue
        }
        set name [string trim $line]
        if {$name eq ""} {
            continue
        }
        if {[string match "*unconstrained endpoints*" $section]} {
            set target [get_pins -quiet $name]
            if {$target eq ""} {
                set target [get_ports -quiet $name]
            }
            if {[catch {find_timing_paths -to $target} paths]} {
                set paths {}
            }
            if {[llength $paths] == 1} {
                puts "check: $name is bounded, slack [get_property [lindex $paths 0] slack]"
                continue
            }
        }
        puts "check: FAIL $section $name"
        incr faults
    }
    if {$faults > 0} {
        error "$faults endpoints, clocks or loops are not constrained"
    }
    puts "check: every endpoint is constrained"
}

# Fail on a macro that is unplaced, off the core or over another macro
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            error "macro $name is [$inst getPlacementStatus]"
        }
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
                || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "macro $name lies outside the core"
        }
        foreach other $boxes {
            lassign $other other_name x0 y0 x1 y1
            if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
                error "macro $name overlaps $other_name"
            }
        }
        lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    puts "check: [llength $boxes] macros placed inside the core without overlap"
}

# Fail on a supply pin of any instance that is on no net
proc check_supplies {} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                puts "check: FAIL [$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
                incr open
            }
        }
    }
    if {$open > 0} {
        error "$open supply pins are unconnected"
    }
    puts "check: every supply pin is connected"
}
