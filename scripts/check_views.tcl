# Hand-off views against the extracted block

proc fail {text} {
    puts "check-views: FAIL $text"
    exit 1
}

# Ports of the interface document, as {name direction width edge clock}
proc interface_ports {document} {
    set file [open $document]
    set lines [split [read $file] "\n"]
    close $file
    set start [lsearch -exact $lines "Ports"]
    if {$start < 0} {
        fail "$document has no Ports section"
    }
    set rule [lsearch -start $start -regexp $lines {^=+ =+}]
    set columns {}
    foreach {all bar} [regexp -all -inline -indices {(=+)} [lindex $lines $rule]] {
        lappend columns [lindex $bar 0] [lindex $bar 1]
    }
    set ports {}
    set rules 0
    foreach line [lrange $lines $rule end] {
        if {[regexp {^=+ =+} $line]} {
            if {[incr rules] == 3} {
                break
            }
            continue
        }
        if {$rules != 2 || [string trim $line] eq ""} {
            continue
        }
        set cells {}
        foreach {first last} [lrange $columns 0 9] {
            lappend cells [string trim [string range $line $first $last]]
        }
        lassign $cells port direction width edge clock
        if {![regexp {^``(\w+)``$} $port -> port] || $direction ni {in out} || ![string is integer -strict $width]} {
            fail "$document: can't read the port row '$line'"
        }
        lappend ports [list $port $direction $width $edge $clock]
    }
    if {[llength $ports] == 0} {
        fail "$document: the Ports table is empty"
    }
    return $ports
}

proc port_bits {port width} {
    if {$width == 1} {
        return [list $port]
    }
    set bits {}
    for {set index 0} {$index < $width} {incr index} {
        lappend bits "$port\[$index\]"
    }
    return $bits
}

# Bits of the ports with a clock among pix_*, chain_* and ring_*, as {bit clock direction}
proc clocked_bits {ports} {
    set bits {}
    foreach row $ports {
        lassign $row port direction width edge clock
        if {$clock ni {core_clk ring_clk} || ![regexp {^(pix|chain|ring)_} $port]} {
            continue
        }
        foreach bit [port_bits $port $width] {
            lappend bits [list $bit $clock $direction]
        }
    }
    return $bits
}

# Bits of the scan ports, as {bit every direction}. Each is timed against every
# clock that it reaches, because scan_en enters both domains.
proc scan_bits {ports} {
    set bits {}
    foreach row $ports {
        lassign $row port direction width
        if {[regexp {^scan_} $port]} {
            foreach bit [port_bits $port $width] {
                lappend bits [list $bit every $direction]
            }
        }
    }
    if {[llength $bits] == 0} {
        fail "the interface document lists no scan ports"
    }
    return $bits
}

# Port declarations of the netlist's top module
proc netlist_ports {netlist} {
    set file [open $netlist]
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
        fail "$netlist declares no ports"
    }
    return $declarations
}

proc nm {microns} {
    return [expr {round(1000.0 * $microns)}]
}

proc worst_slack {args} {
    set ends [find_timing_paths {*}$args -sort_by_slack]
    if {[llength $ends] == 0} {
        return none
    }
    return [format %.2f [get_property [lindex $ends 0] slack]]
}

proc read_figures {file} {
    if {![file exists $file]} {
        fail "$file is missing"
    }
    set figures {}
    set handle [open $file]
    while {[gets $handle line] >= 0} {
        if {[llength $line] != 4} {
            fail "$file: can't read '$line'"
        }
        lassign $line port figure edge value
        dict set figures "$port $figure $edge" $value
    }
    close $handle
    return $figures
}

set check $::env(VIEWS_CHECK)
set ports [interface_ports $::env(INTERFACE_DOC)]

# The abstract: pins, directions, edges, tracks and the M7 obstructions
if {$check eq "lef"} {
    set lef_file $::env(CHECK_LEF)
    puts "check-views: reading $lef_file"
    set file [open $lef_file]
    set lines [split [read $file] "\n"]
    close $file

    set pins {}
    set obstructions {}
    set section ""
    foreach line $lines {
        set line [string trim $line]
        if {[regexp {^SIZE ([\d.]+) BY ([\d.]+) ;} $line -> die_x die_y]} {
            continue
        }
        if {[regexp {^PIN (\S+)$} $line -> pin]} {
            set section pin
            dict set pins $pin {direction {} use {} shapes {}}
        } elseif {$line eq "OBS"} {
            set section obs
        } elseif {[regexp {^END (\S+)$} $line -> label] && $section eq "pin" && $label eq $pin} {
            set section ""
        } elseif {[regexp {^DIRECTION (\w+) ;} $line -> direction] && $section eq "pin"} {
            dict set pins $pin direction $direction
        } elseif {[regexp {^USE (\w+) ;} $line -> use] && $section eq "pin"} {
            dict set pins $pin use $use
        } elseif {[regexp {^LAYER (\w+)(?: DESIGNRULEWIDTH ([\d.]+))? ;} $line -> layer rule_width]} {
        } elseif {[regexp {^RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;} $line -> x0 y0 x1 y1]} {
            if {$section eq "pin"} {
                dict with pins $pin {
                    lappend shapes [list $layer $x0 $y0 $x1 $y1]
                }
            } elseif {$section eq "obs"} {
                lappend obstructions [list $layer $rule_width $x0 $y0 $x1 $y1]
            }
        } elseif {$line eq "END" && $section eq "obs"} {
            set section ""
        }
    }
    if {![info exists die_x]} {
        fail "$lef_file has no SIZE"
    }
    set faults {}

    # Every port of the interface document, with its direction and edge
    set expected {}
    foreach row $ports {
        lassign $row port direction width edge clock
        foreach bit [port_bits $port $width] {
            dict set expected $bit 1
            if {![dict exists $pins $bit]} {
                lappend faults "pin $bit is missing"
                continue
            }
            set want [dict get {in INPUT out OUTPUT} $direction]
            if {[dict get $pins $bit direction] ne $want} {
                lappend faults "pin $bit is [dict get $pins $bit direction], the interface says $want"
            }
            set shapes [dict get $pins $bit shapes]
            if {[llength $shapes] != 1} {
                lappend faults "pin $bit has [llength $shapes] shapes"
                continue
            }
            lassign [lindex $shapes 0] layer x0 y0 x1 y1
            set on [dict create W [expr {$x0 == 0}] E [expr {$x1 == $die_x}] S [expr {$y0 == 0}] \
                N [expr {$y1 == $die_y}]]
            if {![dict get $on $edge]} {
                lappend faults "pin $bit does not touch the $edge edge"
            }
        }
    }
    foreach supply {VDD VSS} use {POWER GROUND} {
        dict set expected $supply 1
        if {![dict exists $pins $supply]} {
            lappend faults "supply pin $supply is missing"
            continue
        }
        if {[dict get $pins $supply use] ne $use} {
            lappend faults "supply pin $supply is not USE $use"
        }
        set layers [lsort -unique [lmap shape [dict get $pins $supply shapes] {lindex $shape 0}]]
        if {$layers ne "M9"} {
            lappend faults "supply pin $supply is on $layers, not M9"
        }
    }
    foreach pin [dict keys $pins] {
        if {![dict exists $expected $pin]} {
            lappend faults "pin $pin is not in the interface document"
        }
    }
    puts "check-views: [dict size $pins] pins read, [dict size $expected] expected"

    # Each east output on the layer and track of its west input
    set pairs 0
    dict for {pin entry} $pins {
        if {![regexp {^(chain|ring)_out_(.*)$} $pin -> bus rest]} {
            continue
        }
        set partner ${bus}_in_$rest
        if {![dict exists $pins $partner]} {
            lappend faults "$pin has no input $partner"
            continue
        }
        lassign [lindex [dict get $entry shapes] 0] layer x0 y0 x1 y1
        lassign [lindex [dict get $pins $partner shapes] 0] partner_layer px0 py0 px1 py1
        if {$layer ne $partner_layer || $y0 != $py0 || $y1 != $py1} {
            lappend faults "$pin ($layer, y $y0 to $y1) is not opposite $partner ($partner_layer, y $py0 to $py1)"
        }
        incr pairs
    }
    puts "check-views: $pairs east outputs checked against their west inputs"

    # M1 to M6 and M8 blocked over the whole block
    foreach layer {M1 M2 M3 M4 M5 M6 M8} {
        set whole 0
        foreach shape [lsearch -all -inline -index 0 $obstructions $layer] {
            lassign $shape layer rule_width x0 y0 x1 y1
            if {$x0 <= 0 && $y0 <= 0 && $x1 >= $die_x && $y1 >= $die_y} {
                set whole 1
            }
        }
        if {!$whole} {
            lappend faults "$layer is not blocked over the whole block"
        }
    }

    # M7: the width, pitch and spacing table of the technology
    set file [open $::env(TECH_LEF)]
    set tech [read $file]
    close $file
    if {![regexp {\nLAYER M7\s.*?\nEND M7} $tech m7_text]} {
        fail "$::env(TECH_LEF) has no layer M7"
    }
    set spacing_rows {}
    if {[regexp {SPACINGTABLE\s+PARALLELRUNLENGTH [\d.]+\s+([^;]*);} $m7_text -> table]} {
        foreach {word width spacing} $table {
            lappend spacing_rows [list [nm $width] [nm $spacing]]
        }
    }
    if {![regexp {\sPITCH ([\d.]+) ;} $m7_text -> m7_pitch] || ![regexp {\sWIDTH ([\d.]+) ;} $m7_text -> m7_width]
            || [llength $spacing_rows] == 0} {
        fail "can't read the M7 pitch, width and spacing table"
    }
    set m7_pitch [nm $m7_pitch]
    set m7_width [nm $m7_width]

    # A track is open when a wire of the least width on it keeps the spacing to
    # every M7 obstruction, ruled by its design-rule width or else its own width
    set spans {}
    foreach shape [lsearch -all -inline -index 0 $obstructions M7] {
        lassign $shape layer rule_width x0 y0 x1 y1
        lassign [lmap value [list $x0 $y0 $x1 $y1] {nm $value}] x0 y0 x1 y1
        set width [expr {$rule_width eq "" ? min($x1 - $x0, $y1 - $y0) : [nm $rule_width]}]
        set spacing 0
        foreach row $spacing_rows {
            if {$width >= [lindex $row 0]} {
                set spacing [lindex $row 1]
            }
        }
        lappend spans [list [expr {$x0 - $spacing}] [expr {$x1 + $spacing}] $x0 $x1 $y0 $y1]
    }
    puts "check-views: [llength $spans] M7 obstructions"
    set spans [lsort -integer -index 0 $spans]
    set reserved_offset [nm $::env(RESERVED_M7_OFFSET)]
    set reserved_pitch [nm $::env(RESERVED_M7_PITCH)]
    set width_nm [nm $die_x]
    set height_nm [nm $die_y]
    set open 0
    set closed 0
    set first 0
    set tracks 0
    for {set x $reserved_offset} {$x < $width_nm} {incr x $m7_pitch} {
        incr tracks
        set low [expr {$x - $m7_width / 2}]
        set high [expr {$x + $m7_width / 2}]
        set blocked 0
        set covered 0
        while {$first < [llength $spans] && [lindex $spans $first 1] <= $low} {
            incr first
        }
        for {set index $first} {$index < [llength $spans]} {incr index} {
            lassign [lindex $spans $index] keep_low keep_high x0 x1 y0 y1
            if {$keep_low >= $high} {
                break
            }
            if {$keep_high > $low} {
                set blocked 1
            }
            if {$x0 <= $low && $x1 >= $high && $y0 <= 0 && $y1 >= $height_nm} {
                set covered 1
            }
        }
        if {($x - $reserved_offset) % $reserved_pitch == 0} {
            if {$blocked} {
                lappend faults [format "reserved M7 track at x %.3f is blocked" [expr {$x / 1000.0}]]
            } else {
                incr open
            }
        } elseif {$covered} {
            incr closed
        } else {
            lappend faults [format "M7 track at x %.3f is not blocked over the block height" [expr {$x / 1000.0}]]
        }
    }
    puts "check-views: $tracks M7 tracks, $open reserved tracks open, $closed others blocked"

    foreach fault [lrange $faults 0 19] {
        puts "check-views: FAIL $fault"
    }
    if {[llength $faults] > 0} {
        fail "[llength $faults] faults in $lef_file"
    }
    puts "check-views: PASS $lef_file"
    exit 0
}

# One side in one mode at one corner: the flat block or its model in a wrapper
if {$check eq "measure"} {
    lassign [split $::env(VIEWS_JOB) :] side mode corner condition
    if {$side ni {flat model} || $mode ni {func shift} || $condition ni {ideal driven}} {
        fail "unknown measurement $::env(VIEWS_JOB)"
    }
    set job $side-$mode-$corner-$condition
    set out $::env(CHECK_DIR)/$job.txt
    set bits [clocked_bits $ports]
    if {$mode eq "shift"} {
        lappend bits {*}[scan_bits $ports]
    }
    set declarations [netlist_ports $::env(VIEWS_DIR)/$::env(DESIGN_NAME).v]
    puts "check-views: $side in $mode mode at $corner, $condition inputs, [llength $bits] port bits"

    foreach lib $::env(VIEW_LIBS_$corner) {
        read_liberty $lib
    }
    if {$side eq "flat"} {
        read_verilog $::env(VIEWS_DIR)/$::env(DESIGN_NAME).v
        link_design $::env(DESIGN_NAME)
        read_spef $::env(VIEWS_DIR)/$::env(DESIGN_NAME).spef
    } else {
        # Wrap the model cell in a top whose ports are its own
        set wrapper $::env(CHECK_DIR)/model_top-$mode-$corner-$condition.v
        set names [lmap declaration $declarations {lindex $declaration 2}]
        set file [open $wrapper w]
        puts $file "// Wrapper of the $::env(DESIGN_NAME) timing model, written by scripts/check_views.tcl"
        puts $file "module model_top ([join $names {, }]);"
        foreach declaration $declarations {
            lassign $declaration direction range port
            puts $file "  $direction $range $port;"
        }
        puts $file "  $::env(DESIGN_NAME) u_model ([join [lmap port $names {string cat . $port ( $port )}] {, }]);"
        puts $file "endmodule"
        close $file
        read_liberty $::env(CHECK_LIB_DIR)/$::env(DESIGN_NAME)_${mode}_$corner.lib
        read_verilog $wrapper
        link_design model_top
    }

    # Read the mode's constraints without their port drivers, as the views
    # were written, and take the uncertainty out: the top adds its own
    set sdc $::env(VIEW_SDC_$mode)
    set source [open $sdc]
    set variant [open $::env(CHECK_DIR)/$job.sdc w]
    set drivers {}
    while {[gets $source line] >= 0} {
        if {[regexp {^\s*set_driving_cell\s+(.*?)\s*\[all_inputs\]\s*$} $line -> options]} {
            lappend drivers $options
            continue
        }
        puts $variant $line
    }
    close $source
    close $variant
    if {[llength $drivers] != 1} {
        fail "expected one set_driving_cell line on all inputs in $sdc, found [llength $drivers]"
    }
    read_sdc $::env(CHECK_DIR)/$job.sdc
    set_propagated_clock [all_clocks]
    set_clock_uncertainty 0 [all_clocks]

    # Every constraint is set before the first timing update, because a load or
    # driver changed after it was seen to leave stale delays behind
    set periods {}
    foreach clock [all_clocks] {
        dict set periods [get_name $clock] [get_property $clock period]
    }
    foreach bit $bits {
        lassign $bit port clock direction
        set add {}
        foreach reference [expr {$clock eq "every" ? [dict keys $periods] : [list $clock]}] {
            if {$direction eq "in"} {
                set_input_delay 0 -clock $reference {*}$add [get_ports $port]
            } else {
                set_output_delay 0 -clock $reference {*}$add [get_ports $port]
            }
            set add -add_delay
        }
        if {$direction eq "in" && $condition eq "driven"} {
            set_driving_cell {*}[lindex $drivers 0] [get_ports $port]
        }
    }

    # Setup and hold of each input, clock-to-output of each output, by edge. A
    # scan bit gets them against each clock that it reaches, and none where it
    # reaches no register of that clock.
    set file [open $out w]
    foreach bit $bits {
        lassign $bit port clock direction
        set found 0
        foreach reference [expr {$clock eq "every" ? [dict keys $periods] : [list $clock]}] {
            set period [dict get $periods $reference]
            if {$clock eq "every"} {
                set suffix @$reference
                set to [list -to [get_clocks $reference]]
                set from [list -from [get_clocks $reference]]
            } else {
                set suffix ""
                set to {}
                set from {}
            }
            foreach edge {rise fall} {
                if {$direction eq "in"} {
                    set late [worst_slack -${edge}_from [get_ports $port] {*}$to -path_delay max]
                    set early [worst_slack -${edge}_from [get_ports $port] {*}$to -path_delay min]
                    set names [list setup$suffix hold$suffix]
                    set setup [expr {$late eq "none" ? "none" : [format %.2f [expr {$period - $late}]]}]
                    set hold [expr {$early eq "none" ? "none" : [format %.2f [expr {-$early}]]}]
                    set values [list $setup $hold]
                } else {
                    set late [worst_slack {*}$from -${edge}_to [get_ports $port] -path_delay max]
                    set early [worst_slack {*}$from -${edge}_to [get_ports $port] -path_delay min]
                    set names [list output_max$suffix output_min$suffix]
                    set maximum [expr {$late eq "none" ? "none" : [format %.2f [expr {$period - $late}]]}]
                    set values [list $maximum $early]
                }
                if {$clock eq "every" && $late eq "none" && $early eq "none"} {
                    continue
                }
                foreach name $names value $values {
                    puts $file [list $port $name $edge $value]
                }
                incr found
            }
        }
        if {$found == 0} {
            fail "$side in $mode mode at $corner: no path at $port"
        }
    }
    close $file
    puts "check-views: wrote $out"
    exit 0
}

# Model against flat block, case by case
if {$check eq "compare"} {
    set limit $::env(VIEWS_LIMIT_PS)
    set worst {}
    set corner_worst {}
    set faults {}
    set compared 0
    foreach case $::env(CHECK_CASES) {
        lassign [split $case :] mode corner condition
        set flat [read_figures $::env(CHECK_DIR)/flat-$mode-$corner-$condition.txt]
        set model [read_figures $::env(CHECK_DIR)/model-$mode-$corner-$condition.txt]
        if {[dict size $flat] == 0} {
            fail "no figures for the flat block in $mode mode at $corner, $condition"
        }
        foreach key [lsort -unique [concat [dict keys $flat] [dict keys $model]]] {
            lassign $key port figure edge
            set flat_value [expr {[dict exists $flat $key] ? [dict get $flat $key] : "none"}]
            set model_value [expr {[dict exists $model $key] ? [dict get $model $key] : "none"}]
            if {$flat_value eq "none" || $model_value eq "none"} {
                lappend faults "$mode $corner $condition $port $figure $edge: flat $flat_value, model $model_value"
                continue
            }
            set difference [expr {$model_value - $flat_value}]
            regexp {^(scan_en|[a-z]+)} $port -> group
            set entry [list $difference "$port $figure $edge" $flat_value $model_value]
            set row [list $mode $corner $condition $group $figure]
            if {![dict exists $worst $row] || abs($difference) > abs([lindex [dict get $worst $row] 0])} {
                dict set worst $row $entry
            }
            set row [list $mode $corner]
            if {![dict exists $corner_worst $row] || abs($difference) > abs([lindex [dict get $corner_worst $row] 0])} {
                dict set corner_worst $row [linsert $entry 1 $condition]
            }
            if {abs($difference) > $limit} {
                lappend faults [format "%s %s %s %s %s %s: flat %.2f ps, model %.2f ps, %+.2f ps" \
                    $mode $corner $condition $port $figure $edge $flat_value $model_value $difference]
            }
            incr compared
        }
    }

    puts [format "%-5s %-6s %-9s %-7s %-19s %10s %10s %10s  %s" mode corner inputs ports figure \
        "flat ps" "model ps" "diff ps" "worst bit"]
    dict for {row entry} $worst {
        lassign $entry difference bit flat_value model_value
        lassign $bit port
        puts [format "%-5s %-6s %-9s %-7s %-19s %10.2f %10.2f %+10.2f  %s" {*}$row $flat_value $model_value \
            $difference "$port [lindex $bit 2]"]
    }
    dict for {row entry} $corner_worst {
        lassign $entry difference condition bit
        puts [format "check-views: %s %s worst %+.2f ps, %s inputs, %s" {*}$row $difference $condition $bit]
    }
    puts "check-views: $compared figures compared, limit $limit ps"
    foreach fault [lrange $faults 0 19] {
        puts "check-views: FAIL $fault"
    }
    if {[llength $faults] > 0} {
        fail "[llength $faults] figures differ by more than $limit ps or are missing on one side"
    }
    puts "check-views: PASS every figure within $limit ps"
    exit 0
}

fail "unknown check $check"
