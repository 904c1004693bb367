# Hand-off views

source [file dirname [info script]]/common.tcl

set views $::env(VIEWS_DIR)
set work $::env(VIEWS_WORK)
set view $::env(VIEW)
set name $::env(DESIGN_NAME)
set layout $::env(VIEWS_LAYOUT)
file mkdir $views $work

# Each timing model is written in a session of its own with one corner loaded.
# With several corners loaded, every model took the slow clock-to-output.
if {$view ne "abstract"} {
    lassign [split $view _] mode corner
    foreach lib $::env(VIEW_LIBS_$corner) {
        read_liberty $lib
    }
    read_db $layout/$name.odb

    # Drop the port drivers. The clock port's driver would enter every arc of
    # the model, and at the top each data pin is driven by its real neighbour.
    set source [open $::env(VIEW_SDC_$mode)]
    set variant [open $work/${mode}_$corner.sdc w]
    set dropped 0
    while {[gets $source line] >= 0} {
        if {[regexp {^\s*set_driving_cell\s} $line]} {
            incr dropped
            continue
        }
        puts $variant $line
    }
    close $source
    close $variant
    log_step "$work/${mode}_$corner.sdc: $dropped set_driving_cell lines left out"

    # The shift model is written with scan_en free, as the shift constraints
    # leave it, so that scan_en has arcs. A session with scan_en held at 1 gave
    # the same chain, ring and scan arcs, and none for scan_en.
    set ::clock_tree_built 1
    read_sdc $work/${mode}_$corner.sdc
    set_propagated_clock [all_clocks]
    read_spef $layout/$name.spef
    report_worst_slack -max
    report_worst_slack -min
    report_clock_latency

    write_timing_model -library_name ${name}_$view -cell_name $name $views/${name}_$view.lib
    log_step "wrote $views/${name}_$view.lib"
    exit
}

read_db $layout/$name.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set die_x [$die xMax]
set die_y [$die yMax]

# Write the tool's abstract, then replace its obstructions
write_abstract_lef -bloat_occupied_layers $work/$name.abstract.lef
set file [open $work/$name.abstract.lef]
set text [read $file]
close $file
set obs [string first "\n  OBS\n" $text]
if {$obs < 0 || ![string match "*\nEND $name\nEND LIBRARY*" $text]} {
    error "$work/$name.abstract.lef: no OBS section or no END $name where expected"
}
set lef [open $views/$name.lef w]
puts -nonewline $lef [string range $text 0 $obs]

proc rect {file x0 y0 x1 y1} {
    puts $file [format "      RECT %.3f %.3f %.3f %.3f ;" \
        [microns $x0] [microns $y0] [microns $x1] [microns $y1]]
}

# Block M1 to M6 over the whole block
puts $lef "  OBS"
foreach layer {M1 M2 M3 M4 M5 M6} {
    puts $lef "    LAYER $layer ;"
    rect $lef 0 0 $die_x $die_y
}

# Block M7 between the reserved tracks. Each strip covers the block's own
# two tracks and is ruled as a wire of their width, so that the spacing to a
# wire on a reserved track is the narrow one: a shape 96 nm wide would ask
# for 72 nm.
set m7 [$tech findLayer M7]
set m7_width [$m7 getWidth]
set m7_pitch [$m7 getPitch]
set reserved_offset [dbu $::env(RESERVED_M7_OFFSET)]
set reserved_pitch [dbu $::env(RESERVED_M7_PITCH)]
set strip_low [expr {$m7_pitch - $m7_width / 2}]
set strip_high [expr {$reserved_pitch - $m7_pitch + $m7_width / 2}]
puts $lef [format "    LAYER M7 DESIGNRULEWIDTH %.3f ;" [microns $m7_width]]
set strips {}
for {set x $reserved_offset} {$x + $strip_low < $die_x} {incr x $reserved_pitch} {
    set x0 [expr {$x + $strip_low}]
    set x1 [expr {min($x + $strip_high, $die_x)}]
    rect $lef $x0 0 $x1 $die_y
    lappend strips [list $x0 $x1]
}
log_step "[llength $strips] M7 strips, reserved tracks every [microns $reserved_pitch] um from [microns $reserved_offset] um"

# Block M8, which holds the supply straps, over the whole block
puts $lef "    LAYER M8 ;"
rect $lef 0 0 $die_x $die_y
puts $lef "  END"
puts $lef "END $name"
puts $lef ""
puts $lef "END LIBRARY"
close $lef
log_step "wrote $views/$name.lef"

# Check that every M7 shape of the layout lies under a strip
proc via_boxes {via x y layer} {
    set found {}
    foreach box [$via getBoxes] {
        if {[$box getTechLayer] eq $layer} {
            lappend found [list [expr {$x + [$box xMin]}] [expr {$x + [$box xMax]}]]
        }
    }
    return $found
}

# The path iterator skips the router's area patches, which sit on the track
# of the wire that they extend
set spans {}
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        $paths begin $wire
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    lassign [$shape getViaXY] x y
                    lappend spans {*}[via_boxes $via $x $y $m7]
                } elseif {[$shape getTechLayer] eq $m7} {
                    lappend spans [list [$shape xMin] [$shape xMax]]
                }
            }
        }
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                lassign [$box getViaXY] x y
                lappend spans {*}[via_boxes $via $x $y $m7]
            } elseif {[$box getTechLayer] eq $m7} {
                lappend spans [list [$box xMin] [$box xMax]]
            }
        }
    }
}
set masters {}
foreach inst [$block getInsts] {
    dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
dict for {master_name master} $masters {
    foreach box [$master getObstructions] {
        if {[$box getTechLayer] eq $m7} {
            error "$master_name has an M7 obstruction of its own, which the strips do not follow"
        }
    }
}
set outside 0
foreach span $spans {
    lassign $span x0 x1
    set index [expr {($x0 - $reserved_offset) / $reserved_pitch}]
    if {$index >= 0 && $index < [llength $strips]} {
        lassign [lindex $strips $index] low high
        if {$x0 >= $low && $x1 <= $high} {
            continue
        }
    }
    if {[incr outside] <= 10} {
        puts "check: FAIL M7 metal at x [microns $x0] to [microns $x1] um lies outside the strips"
    }
}
if {$outside > 0} {
    file delete $views/$name.lef
    error "$outside M7 shapes lie outside the obstructions of the abstract"
}
log_step "check: all [llength $spans] M7 shapes of the layout lie under the strips"

# Write the pin order, edge by edge
set rows {}
set supplies {}
foreach bterm [$block getBTerms] {
    set pin_name [$bterm getName]
    set direction [string tolower [$bterm getIoType]]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[$bterm getSigType] in {POWER GROUND}} {
                lappend supplies [list F $layer [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                    $direction $pin_name]
                continue
            }
            if {[$box xMin] == 0} {
                set edge W
            } elseif {[$box xMax] == $die_x} {
                set edge E
            } elseif {[$box yMin] == 0} {
                set edge S
            } elseif {[$box yMax] == $die_y} {
                set edge N
            } else {
                error "pin $pin_name lies on no edge"
            }
            if {$edge in {W E}} {
                set position [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
            } else {
                set position [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
            }
            lappend rows [list $edge $layer $position $direction $pin_name]
        }
    }
}
set pins [open $views/$name.pins w]
puts $pins "# $name pin order, written from the routed layout by flow/views.tcl"
puts $pins "# W and E edges run south to north, S and N west to east, F lists the supply straps over the block"
puts $pins "# positions are pin centres in um from the block origin"
puts $pins [format "%-4s %-5s %10s  %-9s %s" edge layer position direction pin]
foreach edge {W E S N} {
    foreach row [lsort -real -index 2 [lsearch -all -inline -index 0 $rows $edge]] {
        puts $pins [format "%-4s %-5s %10.3f  %-9s %s" {*}$row]
    }
}
foreach row [lsort -real -index 2 $supplies] {
    puts $pins [format "%-4s %-5s %10.3f  %-9s %s" {*}$row]
}
close $pins
log_step "wrote $views/$name.pins: [llength $rows] signal pins, [llength $supplies] supply straps"
