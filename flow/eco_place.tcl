# Functional ECO: placement

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/spares.tcl

set ::clock_tree_built 1
load_stage eco_patch
set block [ord::get_db_block]
set dir [stage_dir eco_place]
file mkdir $dir

set touched [dict create]
foreach name [split [string trim [read [open [stage_dir eco_patch]/touched_nets.txt]]] \n] {
    dict set touched $name 1
}

proc touch {net} {
    if {$net ne "NULL"} {
        dict set ::touched [$net getName] 1
    }
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc is_flop {inst} {
    return [string match SDF* [[$inst getMaster] getName]]
}

# Lock every placed cell of the start
set new_names [dict create]
foreach name [split [string trim [read [open [stage_dir eco_patch]/new_cells.txt]]] \n] {
    dict set new_names $name 1
}
set locked {}
set new_cells {}
set pending {}
foreach inst [$block getInsts] {
    if {[dict exists $new_names [$inst getName]]} {
        lappend new_cells $inst
        if {![$inst isPlaced]} {
            lappend pending $inst
        }
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
log_step "[llength $locked] cells locked, [llength $new_cells] new cells, [llength $pending] of them without a place"

# Put each other new cell at the centre of the placed pins it connects to. Cells whose
# neighbours are new too take the second round.
for {set round 0} {$round < 8 && [llength $pending]} {incr round} {
    set next {}
    foreach inst $pending {
        set points {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND CLOCK}} {
                continue
            }
            if {[$net getSigType] eq "CLOCK"} {
                continue
            }
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour ne $inst && [$neighbour isPlaced]} {
                    lappend points [centre $neighbour]
                }
            }
            foreach bterm [$net getBTerms] {
                set box [$bterm getBBox]
                lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
            }
        }
        if {[llength $points] == 0} {
            lappend next $inst
            continue
        }
        set x 0
        set y 0
        foreach point $points {
            incr x [lindex $point 0]
            incr y [lindex $point 1]
        }
        $inst setLocation [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
        $inst setPlacementStatus PLACED
    }
    set pending $next
}
if {[llength $pending]} {
    error "eco: [llength $pending] new cells have no placed neighbour, first [[lindex $pending 0] getName]"
}

# Spare cells for later metal-only fixes
set clusters [place_spare_cells]

# Legalize the new cells among the locked ones
detailed_placement
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
    }
}

# Trace the clock of a register up through buffers and clock gates to its port
proc clock_root {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set input NULL
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"
                    && [[$iterm getMTerm] getName] in {A CLK}} {
                set input [$iterm getNet]
            }
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net $input
    }
    return ""
}

# Collect the clock pins below a clock net, through the tree's buffers
proc clock_sinks {net} {
    set sinks {}
    set queue [list $net]
    while {[llength $queue]} {
        set current [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_flop $inst]} {
                lappend sinks $iterm
            } elseif {[string match BUF* [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            }
        }
    }
    return $sinks
}

# Follow each scan chain from its input port, through the buffers on its links
proc next_links {net} {
    set links {}
    set queue [list $net]
    while {[llength $queue]} {
        set current [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {[is_flop $inst] && $pin eq "SI"} {
                lappend links $iterm
            } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            }
        }
        foreach bterm [$current getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend links $bterm
            }
        }
    }
    return $links
}

set chains [dict create]
for {set index 0} {$index < $::env(SCAN_CHAINS)} {incr index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set flops {}
    while {1} {
        set links [next_links $net]
        if {[llength $links] != 1} {
            error "eco: chain $index forks or ends without scan_out after [llength $flops] flops"
        }
        set link [lindex $links 0]
        if {[string match "*BTerm*" $link]} {
            break
        }
        set flop [$link getInst]
        lappend flops $flop
        set net [[$flop findITerm QN] getNet]
    }
    dict set chains $index $flops
    dict set chain_root $index [clock_root [[[lindex $flops 0] findITerm CLK] getNet]]
}
dict for {index flops} $chains {
    log_step "chain $index: [llength $flops] flops on [dict get $chain_root $index]"
}

# Hang each new register on the leaf clock net of its nearest neighbour under the same
# clock gate, take scan_en from that neighbour, and put it into the shortest chain of
# its clock, after the chain flop nearest to it. A chain's last flop is never taken,
# so that each new link runs from flop to flop.
set new_flops {}
foreach inst $new_cells {
    if {[is_flop $inst]} {
        lappend new_flops $inst
    }
}
foreach flop $new_flops {
    set clock_pin [$flop findITerm CLK]
    set gate_net [$clock_pin getNet]
    set best ""
    foreach sink [clock_sinks $gate_net] {
        set other [$sink getInst]
        if {$other eq $flop || [lsearch $new_flops $other] >= 0} {
            continue
        }
        set gap [distance [centre $flop] [centre $other]]
        if {$best eq "" || $gap < $best_gap} {
            set best $other
            set best_gap $gap
        }
    }
    if {$best eq ""} {
        error "eco: no register shares the clock of [$flop getName]"
    }
    set leaf [[$best findITerm CLK] getNet]
    touch $gate_net
    $clock_pin disconnect
    $clock_pin connect $leaf
    touch $leaf
    set enable [[$best findITerm SE] getNet]
    [$flop findITerm SE] connect $enable
    touch $enable

    set root [clock_root $leaf]
    set shortest ""
    dict for {index flops} $chains {
        if {[dict get $chain_root $index] eq $root
                && ($shortest eq "" || [llength $flops] < $shortest)} {
            set shortest [llength $flops]
        }
    }
    if {$shortest eq ""} {
        error "eco: no chain of clock $root for [$flop getName]"
    }
    set after ""
    dict for {index flops} $chains {
        if {[dict get $chain_root $index] ne $root || [llength $flops] != $shortest} {
            continue
        }
        set position 0
        foreach other [lrange $flops 0 end-1] {
            set gap [distance [centre $flop] [centre $other]]
            if {$after eq "" || $gap < $after_gap} {
                set after [list $index $position]
                set after_gap $gap
            }
            incr position
        }
    }
    lassign $after index position
    set flops [dict get $chains $index]
    set previous [lindex $flops $position]
    set link [lindex [next_links [[$previous findITerm QN] getNet]] 0]
    set link_net [$link getNet]
    set flop_out [[$flop findITerm QN] getNet]
    if {$flop_out eq "NULL"} {
        set flop_out [odb::dbNet_create $block "[$flop getName]_scan"]
        [$flop findITerm QN] connect $flop_out
    }
    [$flop findITerm SI] connect $link_net
    $link disconnect
    $link connect $flop_out
    touch $link_net
    touch $flop_out
    dict set chains $index [linsert $flops [expr {$position + 1}] $flop]
    log_step [format "%s: clock from %s, chain %d after %s (%.1f um)" [$flop getName] [$leaf getName] \
        $index [$previous getName] [microns $after_gap]]
}
dict for {index flops} $chains {
    log_step "chain $index now [llength $flops] flops"
}

# Mend slew, load and fanout on the patch's nets alone: every other net and every cell of
# the start is held for the repair, which then buffers only the new nets
estimate_parasitics -placement
set held {}
foreach net [$block getNets] {
    if {![dict exists $touched [$net getName]] && ![$net isSpecial] && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held $net
    }
}
foreach inst $locked {
    if {![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held $inst
    }
}
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
report_timing_summary "ECO placement"
set buffers 0
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        lappend new_cells $inst
        foreach iterm [$inst getITerms] {
            touch [$iterm getNet]
        }
        incr buffers
    }
}
detailed_placement
foreach object $held {
    $object setDoNotTouch 0
}
log_step "$buffers buffers put on the patch's nets"

# Route the spares' tie nets too
set spare_count 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        incr spare_count
        foreach iterm [$inst getITerms] {
            touch [$iterm getNet]
        }
    }
}
log_step "$spare_count spare cells in $clusters clusters"

# Write the chains in scan order for the shift test
set file [open $dir/chains.txt w]
dict for {index flops} $chains {
    foreach flop $flops {
        puts $file "$index [$flop getName]"
    }
}
close $file

# Release the start's cells again
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement
connect_supplies

set file [open $dir/touched_nets.txt w]
puts $file [join [lsort [dict keys $touched]] \n]
close $file
report_utilization "ECO placement"
save_stage eco_place
