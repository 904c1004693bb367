# Scan chain stitching

source [file dirname [info script]]/common.tcl

load_stage place_global
set block [ord::get_db_block]
set db [ord::get_db]

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Find the driver of a net: an instance pin or a port
proc net_driver {net} {
    if {$net eq "NULL"} {
        return {}
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list inst $iterm]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port $bterm]
        }
    }
    return {}
}

# Walk back through buffers, inverters and clock gates to the source
proc net_source {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        lassign [net_driver $net] kind term
        if {$kind eq "port"} {
            return [list port [$term getName]]
        }
        if {$kind ne "inst"} {
            return {}
        }
        set inst [$term getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
            foreach input [$inst getITerms] {
                if {[$input isInputSignal]} {
                    break
                }
            }
        } elseif {[string match ICG* $master]} {
            set input [$inst findITerm CLK]
        } else {
            return [list inst $inst]
        }
        set net [$input getNet]
    }
    return {}
}

# Sort the flops by clock
set flops {}
set domain [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    lassign [net_source [[$inst findITerm CLK] getNet]] kind source
    if {$kind ne "port" || $source ni {core_clk ring_clk}} {
        error "[$inst getName] has no clock from core_clk or ring_clk"
    }
    dict set domain $inst $source
    lappend flops $inst
}

# Mark the synchronizer first stages, by name and by what drives them
set reset_ports {core_rst_n chain_rst_n ring_rst_n}
set first_stages [dict create]
foreach inst $flops {
    set leaf [lindex [split [$inst getName] ./] end]
    if {[regexp {^stage1(\\?\[[0-9]+\\?\])?(\$.*|_reg.*)?$} $leaf]} {
        dict set first_stages $inst name
        continue
    }
    lassign [net_source [[$inst findITerm D] getNet]] kind source
    if {$kind eq "port" && $source in $reset_ports} {
        dict set first_stages $inst reset
    } elseif {$kind eq "inst" && [dict exists $domain $source]
              && [dict get $domain $source] ne [dict get $domain $inst]} {
        dict set first_stages $inst crossing
    }
}
log_step "[llength $flops] scan flops, [dict size $first_stages] synchronizer first stages"

# Order flops along a U: up the west half in bands, down the east half
set band [dbu 2.16]
proc serpentine {insts band} {
    set placed [lmap inst $insts {list $inst {*}[centre $inst]}]
    set xs [lsort -integer [lmap item $placed {lindex $item 1}]]
    set middle [lindex $xs [expr {[llength $xs] / 2}]]
    set west {}
    set east {}
    foreach item $placed {
        if {[lindex $item 1] < $middle} {
            lappend west $item
        } else {
            lappend east $item
        }
    }
    set order {}
    foreach half [list $west $east] rising {1 0} {
        set bands [dict create]
        foreach item $half {
            dict lappend bands [expr {[lindex $item 2] / $band}] $item
        }
        set keys [lsort -integer [dict keys $bands]]
        if {!$rising} {
            set keys [lreverse $keys]
        }
        set eastward 1
        foreach key $keys {
            set row [lsort -integer -index 1 [dict get $bands $key]]
            if {!$eastward} {
                set row [lreverse $row]
            }
            foreach item $row {
                lappend order [lindex $item 0]
            }
            set eastward [expr {!$eastward}]
        }
    }
    return $order
}

# Split the core_clk flops into balanced strips from west to east
set chain_count $::env(SCAN_CHAINS)
set core_chains [expr {$chain_count - 1}]
set core_flops {}
set ring_flops {}
foreach inst $flops {
    if {[dict get $domain $inst] eq "core_clk"} {
        lappend core_flops $inst
    } else {
        lappend ring_flops $inst
    }
}
set by_x [lmap item [lsort -integer -index 1 [lmap inst $core_flops {list $inst {*}[centre $inst]}]] {
    lindex $item 0
}]
set chains {}
set start 0
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set size [expr {[llength $by_x] / $core_chains + ($chain < [llength $by_x] % $core_chains)}]
    lappend chains [serpentine [lrange $by_x $start [expr {$start + $size - 1}]] $band]
    incr start $size
}
lappend chains [serpentine $ring_flops $band]

# Keep a synchronizer first stage off the end of each chain
set ordered {}
foreach chain $chains {
    set last [expr {[llength $chain] - 1}]
    set index $last
    while {$index >= 0 && [dict exists $first_stages [lindex $chain $index]]} {
        incr index -1
    }
    if {$index < 0} {
        error "a chain holds only synchronizer first stages"
    }
    if {$index != $last} {
        set tail [lindex $chain $index]
        set chain [lreplace $chain $index $index]
        lappend chain $tail
    }
    lappend ordered $chain
}
set chains $ordered

# Take the scan pins off the tie
set tie_net [$block findNet scan_tie_lo]
foreach inst $flops {
    [$inst findITerm SE] disconnect
    [$inst findITerm SI] disconnect
}

# Free a scan output port from whatever drives it now, and sweep the
# buffers and ties that are left driving nothing
proc sweep_net {net} {
    while {$net ne "NULL"} {
        set driver {}
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } else {
                incr loads
            }
        }
        if {$loads || [llength [$net getBTerms]]} {
            return
        }
        set next "NULL"
        if {$driver ne ""} {
            set inst [$driver getInst]
            if {![regexp {^(BUF|INV|HB|TIE)} [[$inst getMaster] getName]]} {
                return
            }
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    set next [$iterm getNet]
                }
            }
            odb::dbInst_destroy $inst
        }
        odb::dbNet_destroy $net
        set net $next
    }
}
proc free_port {block name} {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net ne "NULL"} {
        $bterm disconnect
        sweep_net $net
    }
    return $bterm
}

# Stitch each chain from its scan input to its scan output
file mkdir [stage_dir scan_stitch]
set report [open [stage_dir scan_stitch]/chains.txt w]
set index 0
foreach chain $chains {
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$index\]"]
        $scan_in connect $net
    }
    foreach inst $chain {
        [$inst findITerm SI] connect $net
        puts $report "$index [$inst getName]"
        set qn [$inst findITerm QN]
        set net [$qn getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_chain_${index}_[incr ::spare_nets]"]
            $qn connect $net
        }
    }
    # Give the scan output its own buffer, off the functional net of the last flop
    set scan_out [free_port $block "scan_out\[$index\]"]
    set buffer [odb::dbInst_create $block [$db findMaster $::env(BUFFER_CELL)] scan_out_buffer_$index]
    set out_net [odb::dbNet_create $block scan_out_net_$index]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out_net
    $scan_out connect $out_net
    set port_box [[lindex [$scan_out getBPins] 0] getBBox]
    $buffer setLocation [$port_box xMin] [[$block getCoreArea] yMin]
    $buffer setPlacementStatus PLACED
    log_step [format "chain %d: %d flops, %s, last %s" $index [llength $chain] \
        [dict get $domain [lindex $chain 0]] [[lindex $chain end] getName]]
    incr index
}
close $report

# Split pins into compact groups of at most limit by halving along the longer side
proc clusters {pins limit} {
    if {[llength $pins] <= $limit} {
        return [list $pins]
    }
    set placed [lmap pin $pins {list $pin {*}[centre [$pin getInst]]}]
    set xs [lsort -integer [lmap item $placed {lindex $item 1}]]
    set ys [lsort -integer [lmap item $placed {lindex $item 2}]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
    set sorted [lmap item [lsort -integer -index $axis $placed] {lindex $item 0}]
    set half [expr {[llength $sorted] / 2}]
    return [concat [clusters [lrange $sorted 0 [expr {$half - 1}]] $limit] \
        [clusters [lrange $sorted $half end] $limit]]
}

# Build the scan enable tree: a buffer for each compact group of enables, and
# stronger buffers above them, as the upper nets run longer
set scan_en [[$block findBTerm scan_en] getNet]
set fanout $::env(SCAN_ENABLE_FANOUT)
set sinks [lmap inst $flops {$inst findITerm SE}]
set level 0
set buffers 0
while {[llength $sinks] > $fanout} {
    set master [$db findMaster [expr {$level ? $::env(STRONG_BUFFER_CELL) : $::env(BUFFER_CELL)}]]
    set drivers {}
    foreach group [clusters $sinks $fanout] {
        set sum_x 0
        set sum_y 0
        foreach sink $group {
            lassign [centre [$sink getInst]] x y
            incr sum_x $x
            incr sum_y $y
        }
        set name "scan_en_buffer_${level}_[llength $drivers]"
        set buffer [odb::dbInst_create $block $master $name]
        $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $block "scan_en_net_${level}_[llength $drivers]"]
        [$buffer findITerm Y] connect $net
        foreach sink $group {
            $sink connect $net
        }
        lappend drivers [$buffer findITerm A]
        incr buffers
    }
    set sinks $drivers
    incr level
}

# Drive the tree and every other enable from one buffer at the port
set root [odb::dbInst_create $block [$db findMaster $::env(STRONG_BUFFER_CELL)] scan_en_root]
set root_net [odb::dbNet_create $block scan_en_root_net]
foreach iterm [$scan_en getITerms] {
    $iterm disconnect
    $iterm connect $root_net
}
foreach sink $sinks {
    $sink connect $root_net
}
[$root findITerm A] connect $scan_en
[$root findITerm Y] connect $root_net
set port_box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
$root setLocation [$port_box xMin] [[$block getCoreArea] yMin]
$root setPlacementStatus PLACED
log_step "scan enable: [incr buffers] buffers in [incr level] levels"

# Remove the tie
set tie [$block findInst scan_tie_lo]
if {[llength [$tie_net getITerms]] != 1} {
    error "scan tie still drives [expr {[llength [$tie_net getITerms]] - 1}] pins"
}
odb::dbInst_destroy $tie
odb::dbNet_destroy $tie_net

connect_supplies

estimate_parasitics -placement
report_timing_summary "scan stitch"
save_stage scan_stitch
write_verilog [stage_dir scan_stitch]/$::env(DESIGN_NAME).v
