# Two abutted copies on the timing models

proc fail {text} {
    puts "two-copies: FAIL $text"
    exit 1
}

set name $::env(DESIGN_NAME)
set corner $::env(PAIR_CORNER)
set views $::env(VIEWS_DIR)
set work $::env(PAIR_DIR)
file mkdir $work

# Read the ports of the block from its netlist
set file [open $views/$name.v]
set declarations {}
while {[gets $file line] >= 0} {
    if {[regexp {^\s*wire\s} $line]} {
        break
    }
    if {[regexp {^\s*(input|output)\s*(\[\d+:\d+\])?\s*(\w+)\s*;} $line -> direction range port]} {
        lappend declarations [list $direction $range $port]
    }
}
close $file
if {[llength $declarations] == 0} {
    fail "$views/$name.v declares no ports"
}

# Read the pin shapes of the abstract, in um
set file [open $views/$name.lef]
set pin ""
set shapes {}
foreach line [split [read $file] "\n"] {
    set line [string trim $line]
    if {[regexp {^SIZE ([\d.]+) BY} $line -> block_width]} {
    } elseif {[regexp {^PIN (\S+)$} $line -> pin]} {
    } elseif {[regexp {^END (\S+)$} $line -> label] && $label eq $pin} {
        set pin ""
    } elseif {$pin ne "" && [regexp {^RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)} $line -> x0 y0 x1 y1]} {
        dict lappend shapes $pin [list $x0 $y0 $x1 $y1]
    }
}
close $file
if {![info exists block_width]} {
    fail "$views/$name.lef has no SIZE"
}

# Write the top: shared clocks, resets and scan enable, copy 0's west inputs
# and copy 1's east outputs at the top's ports, and the stubs between them
set shared {core_clk ring_clk core_rst_n chain_rst_n ring_rst_n scan_en}
set top_ports {}
set top_declarations {}
set wires {}
set connections {0 {} 1 {}}
set stubs {}
foreach declaration $declarations {
    lassign $declaration direction range port
    if {$port in $shared} {
        lappend top_ports $port
        lappend top_declarations "  $direction $range $port;"
        dict lappend connections 0 ".$port\($port\)"
        dict lappend connections 1 ".$port\($port\)"
    } elseif {[regexp {^(chain|ring)_in_(\w+)$} $port -> bus field]} {
        set stub stub_${bus}_$field
        lappend top_ports west_$port
        lappend top_declarations "  input $range west_$port;"
        lappend wires "  wire $range $stub;"
        dict lappend connections 0 ".$port\(west_$port\)"
        dict lappend connections 1 ".$port\($stub\)"
    } elseif {[regexp {^(chain|ring)_out_(\w+)$} $port -> bus field]} {
        set stub stub_${bus}_$field
        lappend top_ports east_$port
        lappend top_declarations "  output $range east_$port;"
        dict lappend connections 0 ".$port\($stub\)"
        dict lappend connections 1 ".$port\(east_$port\)"
        lappend stubs [list $stub $port ${bus}_in_$field $range]
    } else {
        foreach copy {0 1} {
            lappend top_ports copy${copy}_$port
            lappend top_declarations "  $direction $range copy${copy}_$port;"
            dict lappend connections $copy ".$port\(copy${copy}_$port\)"
        }
    }
}
set top $work/${name}_pair.v
set file [open $top w]
puts $file "// Two abutted $name copies, written by scripts/two_copies.tcl"
puts $file "module ${name}_pair ([join $top_ports {, }]);"
puts $file [join $top_declarations "\n"]
puts $file [join $wires "\n"]
foreach copy {0 1} {
    puts $file "  $name u_copy$copy ([join [dict get $connections $copy] {, }]);"
}
puts $file "endmodule"
close $file
puts "two-copies: wrote $top, [llength $stubs] buses between the copies"

read_liberty $views/${name}_func_$corner.lib
read_verilog $top
link_design ${name}_pair

# Clocks, uncertainty and derates of the block's functional constraints. Both
# copies take their clocks from the same ports, and the integration's tree is
# taken as ideal and balanced: every copy's clock pin sees the edge at once.
# The derates must be set at the top: the models hold their delay arcs
# without them and their setup and hold arcs with them.
# The functional period is a setting of the constraints: their block that
# chooses it is run as it stands.
set file [open $::env(SDC_FILE)]
set setting ""
foreach line [split [read $file] "\n"] {
    if {$setting ne "" || [regexp {^if \{\[info exists ::env\(DPD_CORE_PERIOD\)\]} $line]} {
        append setting $line "\n"
        if {$line eq "\}"} {
            eval $setting
            puts "two-copies: functional period $functional_period ps"
            set setting ""
        }
    } elseif {[regexp {^set (core|ring)_period } $line]} {
        eval $line
        if {[info exists ::env(PAIR_CORE_PERIOD)] && [string match "set core_period *" $line]} {
            set core_period $::env(PAIR_CORE_PERIOD)
            puts "two-copies: core_clk period cut to $core_period"
        }
    } elseif {[regexp {^(create_clock|set_clock_uncertainty) } $line]
            || ([regexp {^set_timing_derate } $line] && ![string match "*get_lib_cells*" $line])} {
        puts "two-copies: $line"
        eval $line
    }
}
close $file
if {[llength [all_clocks]] != 2} {
    fail "expected the clocks core_clk and ring_clk in $::env(SDC_FILE)"
}

# Propagate the clocks: the top's clock nets hold no cells and no wire, so
# each copy's pin sees the edge at time zero, and the models' arcs keep the
# copies' own tree latency. An ideal clock would take that latency out of
# each arc as the model's whole-tree minimum or maximum, which gave each
# check between the copies 49 ps at SS that they do not have.
set_propagated_clock [all_clocks]

# Price each stub as M4 over both pin shapes and the gap between the pins,
# one block width apart; the abutted pins touch, so the gap is zero
set file [open $::env(RC_SCRIPT)]
if {![regexp {set_layer_rc -layer M4 -resistance (\S+) -capacitance (\S+)} [read $file] -> m4_resistance m4_capacitance]} {
    fail "no M4 resistance and capacitance in $::env(RC_SCRIPT)"
}
close $file
set longest 0.0
set stub_nets {}
foreach entry $stubs {
    lassign $entry stub output input range
    set bits [list ""]
    if {[regexp {\[(\d+):(\d+)\]} $range -> high low]} {
        set bits {}
        for {set index $low} {$index <= $high} {incr index} {
            lappend bits "\[$index\]"
        }
    }
    foreach bit $bits {
        if {![dict exists $shapes $output$bit] || ![dict exists $shapes $input$bit]} {
            fail "$output$bit or $input$bit has no shape in the abstract"
        }
        lassign [lindex [dict get $shapes $output$bit] 0] ox0 oy0 ox1 oy1
        lassign [lindex [dict get $shapes $input$bit] 0] ix0 iy0 ix1 iy1
        set gap [expr {max(0.0, $ix0 + $block_width - $ox1)}]
        set offset [expr {abs(($oy0 + $oy1) / 2 - ($iy0 + $iy1) / 2)}]
        set length [expr {($ox1 - $ox0) + ($ix1 - $ix0) + $gap + $offset}]
        set longest [expr {max($longest, $length)}]
        set_load [expr {$length * $m4_capacitance}] [get_nets $stub$bit]
        lappend stub_nets [list $stub$bit $input$bit]
    }
}
puts [format "two-copies: %d stub nets, longest %.3f um of M4 (%.3f fF, %.1f ohm, left out)" \
    [llength $stub_nets] $longest [expr {$longest * $m4_capacitance}] [expr {1000 * $longest * $m4_resistance}]]

# Setup and hold slack at each input pin of copy 1 that copy 0 drives
set results {}
set faults {}
foreach entry $stub_nets {
    lassign $entry stub input
    regexp {^(chain|ring)_} $input -> bus
    foreach check {setup hold} delay {max min} {
        set ends [find_timing_paths -to [get_pins u_copy1/$input] -path_delay $delay]
        if {[llength $ends] == 0} {
            lappend faults "$check at u_copy1/$input is not timed"
            continue
        }
        set slack [get_property [lindex $ends 0] slack]
        set key "$bus $check"
        if {![dict exists $results $key] || $slack < [lindex [dict get $results $key] 0]} {
            dict set results $key [list $slack $input [lindex $ends 0]]
        }
        if {$slack < 0} {
            lappend faults [format "%s at u_copy1/%s: slack %.2f ps" $check $input $slack]
        }
    }
}

puts ""
puts [format "%-6s %-6s %-6s %12s  %s" corner bus check "slack ps" "worst pin of copy 1"]
foreach key [lsort [dict keys $results]] {
    lassign [dict get $results $key] slack input
    puts [format "%-6s %-6s %-6s %12.2f  %s" $corner {*}$key $slack $input]
}
foreach key [lsort [dict keys $results]] {
    puts ""
    puts "two-copies: worst $key path at $corner"
    report_checks -to [get_pins u_copy1/[lindex [dict get $results $key] 1]] \
        -path_delay [expr {[lindex $key 1] eq "setup" ? "max" : "min"}] -fields {slew cap} -digits 2
}
foreach fault [lrange $faults 0 19] {
    puts "two-copies: FAIL $fault"
}
if {[llength $faults] > 0} {
    fail "[llength $faults] checks between the copies fail or are not timed at $corner"
}
if {[dict size $results] != 4} {
    fail "expected setup and hold of chain and ring, found [dict keys $results]"
}
puts "two-copies: PASS at $corner, chain and ring close between the copies"
