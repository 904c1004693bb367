# Clock trees

source [file dirname [info script]]/common.tcl

load_stage place_detail
set block [ord::get_db_block]
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# Take the SRAM clock pins off the clock before the tree is built. The builder
# would give the SRAMs a macro tree of their own, clocked well ahead of the
# registers; they join the register tree afterwards instead.
# An SRAM behind a clock gate of its own is reached through the gate, so the
# gate's clock input stands in for the SRAM's pin as the sink.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(SRAM_MASTER)} {
        continue
    }
    set pin [$inst findITerm clk]
    set gate {}
    foreach iterm [[$pin getNet] getITerms] {
        if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            set gate [$iterm getInst]
        }
    }
    if {$gate ne ""} {
        set pin [$gate findITerm CLK]
    }
    lappend sram_clocks [list $pin [$pin getNet] $inst $gate]
    $pin disconnect
}

# Build the trees for core_clk and ring_clk, with the tool's own bound on skew
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) {*}$::env(PNR_CTS_OPTIONS)

# Time with the trees from here on
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Find the register leaf buffers and the mean register clock arrival, late
# at SS and early at FF
set leaves {}
set late 0.0
set early 0.0
set registers 0
foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]]} {
        continue
    }
    set output [[$inst findITerm Y] getNet]
    set loads {}
    foreach iterm [$output getITerms] {
        if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            lappend loads [$iterm getInst]
        }
    }
    # Keep to leaves of the free running tree: no clock gate between them and the port
    set net [[$inst findITerm A] getNet]
    set free 1
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            break
        }
        if {![string match clkbuf* [$driver getName]]} {
            set free 0
            break
        }
        set net [[$driver findITerm A] getNet]
    }
    if {[llength $loads] && $free} {
        lappend leaves [list $inst $net]
    }
    if {[llength $loads]} {
        set pin [get_pins "[[lindex $loads 0] getName]/CLK"]
        set late [expr {$late + [get_property $pin arrival_max_rise]}]
        set early [expr {$early + [get_property $pin arrival_min_rise]}]
        incr registers
    }
}
set lead $::env(SRAM_CLOCK_LEAD)
set late_target [expr {$late / $registers - $lead}]
set early_target [expr {$early / $registers - $lead}]
log_step [format "register clocks arrive at %.1f ps (SS, late) and %.1f ps (FF, early) on average" \
    [expr {$late / $registers}] [expr {$early / $registers}]]

# Clock the SRAMs from a small tree of their own, off the clock port: a chain
# of buffers from the pin toward the SRAM row, one branch buffer for each half
# of the row and one leaf buffer at each SRAM. The chain is as long as brings
# the SRAM clocks closest to the registers' mean, less the lead of the
# settings, at both corners. The main tree sees only one more load at its
# root, where tapping its branches had moved their registers by up to 30 ps.
set db [ord::get_db]
set trunk_master [$db findMaster [lindex $::env(CTS_BUFFERS) end]]
set leaf_master [$db findMaster [lindex $::env(CTS_BUFFERS) 1]]
set root [lindex [lindex $sram_clocks 0] 1]
foreach item $sram_clocks {
    if {[lindex $item 1] ne $root} {
        error "the SRAMs are on more than one clock net"
    }
}
set port_box [[lindex [[lindex [$root getBTerms] 0] getBPins] 0] getBBox]
set start_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set start_y [[$block getCoreArea] yMin]

proc new_clock_net {block name} {
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    return $net
}
proc new_clock_buffer {block master name x y input output} {
    set buffer [odb::dbInst_create $block $master $name]
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    return $buffer
}

# Leaves at the SRAM clock pins, at the top of the channels. The branches and
# the end of the chain stand below the SRAM row, since a strong driver at the
# top of a channel, where the straps end, made the deepest spot of supply drop.
set ordered [lsort -real -index 2 [lmap item $sram_clocks {
    lassign [[[lindex $item 2] findITerm clk] getAvgXY] found x y
    list [lindex $item 0] $y $x [lindex $item 3]
}]]
set half [expr {[llength $ordered] / 2}]
set leaf_count 0
set sram_box [[lindex $sram_clocks 0 2] getBBox]
set below_row [expr {[$sram_box yMin] - [dbu 2.0]}]
set branch_nets {}
set branch_points {}
foreach side {west east} members [list [lrange $ordered 0 [expr {$half - 1}]] [lrange $ordered $half end]] {
    set net [new_clock_net $block clknet_sram_$side]
    set sum_x 0
    foreach member $members {
        lassign $member pin y x gate
        set leaf [incr leaf_count]
        set leaf_net [new_clock_net $block clknet_sram_leaf_$leaf]
        $pin connect $leaf_net
        new_clock_buffer $block $leaf_master clkbuf_sram_leaf_$leaf $x $y $net $leaf_net

        # Stand the gate beside its leaf buffer, so that the gated net stays short
        if {$gate ne ""} {
            $gate setLocation [expr {round($x) - [dbu 2.0]}] [expr {round($y)}]
            $gate setPlacementStatus PLACED
        }
        set sum_x [expr {$sum_x + $x}]
    }
    lappend branch_nets $net
    lappend branch_points [list [expr {$sum_x / [llength $members]}] $below_row]
}
set split_x [expr {([lindex $branch_points 0 0] + [lindex $branch_points 1 0]) / 2}]
set split_y [expr {([lindex $branch_points 0 1] + [lindex $branch_points 1 1]) / 2}]

# Try chains of growing length and keep the best
proc build_chain {block master root branch_nets branch_points start_x start_y split_x split_y stages} {
    set made {}
    set net $root
    for {set stage 0} {$stage <= $stages} {incr stage} {
        set share [expr {$stages ? double($stage) / $stages : 1.0}]
        set next [new_clock_net $block clknet_sram_trunk_$stage]
        lappend made [new_clock_buffer $block $master clkbuf_sram_trunk_$stage \
            [expr {$start_x + $share * ($split_x - $start_x)}] \
            [expr {$start_y + $share * ($split_y - $start_y)}] $net $next]
        set net $next
    }
    foreach branch $branch_nets point $branch_points side {west east} {
        lappend made [new_clock_buffer $block $master clkbuf_sram_$side \
            [lindex $point 0] [lindex $point 1] $net $branch]
    }
    return $made
}
proc remove_chain {made} {
    foreach buffer $made {
        set output [[$buffer findITerm Y] getNet]
        odb::dbInst_destroy $buffer
        if {[string match clknet_sram_trunk_* [$output getName]]} {
            odb::dbNet_destroy $output
        }
    }
}

# Size the SRAM gates with the chain, where the SRAMs have gates of their own
set gates [lsearch -all -inline -not -exact [lmap item $sram_clocks {lindex $item 3}] {}]
set gate_masters [expr {[llength $gates] ? $::env(SRAM_GATE_CELLS) : {{}}}]
set best {}
foreach gate_master $gate_masters {
    foreach gate $gates {
        $gate swapMaster [$db findMaster $gate_master]
    }
    for {set stages 0} {$stages < 8} {incr stages} {
        set made [build_chain $block $trunk_master $root $branch_nets $branch_points \
            $start_x $start_y $split_x $split_y $stages]
        estimate_parasitics -placement
        set cost 0.0
        set late_sum 0.0
        set early_sum 0.0
        foreach item $sram_clocks {
            set clock [get_pins "[[lindex $item 2] getName]/clk"]
            set late [get_property $clock arrival_max_rise]
            set early [get_property $clock arrival_min_rise]
            set cost [expr {max($cost, abs($late - $late_target), abs($early - $early_target))}]
            set late_sum [expr {$late_sum + $late}]
            set early_sum [expr {$early_sum + $early}]
        }
        set count [llength $sram_clocks]
        log_step [format "SRAM clock chain of %d%s: %.1f ps at SS, %.1f ps at FF on average, %.1f ps off at worst" \
            [expr {$stages + 1}] [expr {$gate_master eq "" ? "" : " through $gate_master"}] \
            [expr {$late_sum / $count}] [expr {$early_sum / $count}] $cost]
        remove_chain $made
        if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $stages $gate_master]
        }
        if {$late_sum / $count > $late_target} {
            break
        }
    }
}
foreach gate $gates {
    $gate swapMaster [$db findMaster [lindex $best 2]]
}
build_chain $block $trunk_master $root $branch_nets $branch_points $start_x $start_y $split_x $split_y \
    [lindex $best 1]
log_step "SRAM clock chain of [expr {[lindex $best 1] + 1}] buffers kept[expr {[llength $gates] ? " with [lindex $best 2] gates" : ""}]"

# Order the scan chains by leaf, where the build asks for it (the low-power build)
if {[info exists ::env(SCAN_ORDER_BY_LEAF)] && $::env(SCAN_ORDER_BY_LEAF) eq "1"} {
    source [file dirname [info script]]/scan_order.tcl
    file mkdir [stage_dir cts]
    order_chains_by_leaf $block [stage_dir scan_stitch]/chains.txt [stage_dir cts]/chains.txt
}
detailed_placement
estimate_parasitics -placement
report_timing_summary "clock trees"

# Repair setup at SS and hold at FF
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement
connect_supplies

estimate_parasitics -placement
report_utilization "clock trees"
report_timing_summary "clock trees, repaired"
report_clocks "clock trees"
report_worst_paths [stage_dir cts]/paths.rpt

save_stage cts
