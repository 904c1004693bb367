# Scan chain order by clock-tree leaf

# Reorder each chain after the clock trees so that consecutive flops share a
# leaf where they can. A hop between flops on different leaves sees their skew,
# and its hold buffer switches in function mode as the functional output toggles.
# The chains keep their flops, their ports and their last flop, which the stitch
# kept off the synchronizer first stages.
proc order_chains_by_leaf {block chain_file out_file} {
    set chains [dict create]
    set input [open $chain_file]
    while {[gets $input line] >= 0} {
        lassign $line index name
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "chain $index names $name, which is not in the design"
        }
        dict lappend chains $index $inst
    }
    close $input

    set output [open $out_file w]
    set hops_before 0
    set hops_after 0
    set swept 0
    foreach index [lsort -integer [dict keys $chains]] {
        set chain [dict get $chains $index]
        set last [lindex $chain end]

        # Group the flops by the driver of their clock net, in stitch order
        set groups [dict create]
        set position 0
        set previous {}
        foreach inst [lrange $chain 0 end-1] {
            set leaf [clock_leaf $inst]
            dict lappend groups $leaf [list $position $inst]
            if {$previous ne "" && $leaf ne $previous} {
                incr hops_before
            }
            set previous $leaf
            incr position
        }
        if {[clock_leaf $last] ne $previous} {
            incr hops_before
        }

        # Take the leaves in the order of their mean stitch position
        set ranked {}
        dict for {leaf members} $groups {
            set sum 0
            foreach member $members {
                incr sum [lindex $member 0]
            }
            lappend ranked [list [expr {double($sum) / [llength $members]}] $members]
        }
        set order {}
        foreach item [lsort -real -index 0 $ranked] {
            foreach member [lindex $item 1] {
                lappend order [lindex $member 1]
            }
        }
        lappend order $last

        # Rewire the scan inputs along the new order
        set first_net [[[lindex $chain 0] findITerm SI] getNet]
        set old_nets {}
        foreach inst $order {
            set pin [$inst findITerm SI]
            lappend old_nets [$pin getNet]
            $pin disconnect
        }
        set net $first_net
        set previous {}
        foreach inst $order {
            [$inst findITerm SI] connect $net
            puts $output "$index [$inst getName]"
            set leaf [clock_leaf $inst]
            if {$previous ne "" && $leaf ne $previous} {
                incr hops_after
            }
            set previous $leaf
            set net [[$inst findITerm QN] getNet]
        }

        # Remove buffers that fed a scan input and now drive nothing
        foreach old $old_nets {
            incr swept [sweep_unloaded $old]
        }
    }
    close $output
    log_step "scan chains by leaf: $hops_before hops between leaves before, $hops_after after, $swept buffers removed"
}

proc clock_leaf {inst} {
    foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getName]
        }
    }
    error "[$inst getName] has an undriven clock"
}

proc sweep_unloaded {net} {
    set removed 0
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver {}
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads || $driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            return $removed
        }
        set next [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        incr removed
        set net $next
    }
    return $removed
}
