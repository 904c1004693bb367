# Clock insertion delay and skew at one corner

set insertion_limit 350.0
set skew_limit 80.0
set clock_names {core_clk ring_clk}
set corner $::env(CLOCK_CORNER)

# Check the inputs
set libraries $::env(CLOCK_LIBS)
set layout [list $::env(CLOCK_DEF) $::env(CLOCK_SPEF) $::env(SDC_FILE)]
foreach file [concat $::env(TECH_LEF) $::env(SC_LEFS) $::env(MACRO_LEFS) $libraries $layout] {
    if {![file readable $file]} {
        error "cannot read $file"
    }
}
if {[llength $libraries] == 0} {
    error "no Liberty file given for $corner"
}

# Read the layout with the corner's views
puts "clock report at $corner: [llength $libraries] Liberty files"
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib $libraries {
    read_liberty $lib
}
puts "reading $::env(CLOCK_DEF)"
read_def $::env(CLOCK_DEF)
puts "reading $::env(CLOCK_SPEF)"
read_spef $::env(CLOCK_SPEF)
set clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Drop the derates, which are an allowance of their own beside the tree skew
unset_timing_derate

# Gather the sinks: registers and SRAMs, and the clock gates for the record
set sinks [dict create]
set spares 0
foreach pin [all_registers -clock_pins] {
    # Skip the spare flip-flops, whose clock pins are tied low until a fix takes one
    if {[string match spare_* [get_full_name $pin]]} {
        incr spares
        continue
    }
    dict set sinks [get_full_name $pin] register
}
puts "spare flip-flops left out: $spares"
foreach kind {gate sram} pattern [list ICG* $::env(SRAM_MASTER)] pin_name {CLK clk} {
    set cells [get_cells -quiet -filter "ref_name =~ $pattern"]
    if {[llength $cells] == 0} {
        error "no $pattern instance in the layout"
    }
    foreach cell $cells {
        set pin [get_pins -quiet [get_full_name $cell]/$pin_name]
        if {$pin eq ""} {
            error "[get_full_name $cell] has no pin $pin_name"
        }
        dict set sinks [get_full_name $pin] $kind
    }
}
puts "sinks: [dict size $sinks]"

# Measure the latency of the rising edge at each sink
set unclocked {}
foreach name $clock_names {
    set clock [get_clocks -quiet $name]
    if {$clock eq ""} {
        error "no clock $name in the constraints"
    }
    set rise($name) [sta::time_sta_ui [lindex [$clock waveform] 0]]
    set latencies($name) {}
}
dict for {name kind} $sinks {
    set pin [get_pins $name]
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    if {[llength $clocks] != 1 || [lindex $clocks 0] ni $clock_names} {
        lappend unclocked "$name ([llength $clocks] clocks: $clocks)"
        continue
    }
    set clock [lindex $clocks 0]
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
        error "no rising arrival of $clock at $name"
    }
    lappend latencies($clock) [list [expr {$arrival - $rise($clock)}] $name $kind]
}
if {[llength $unclocked] > 0} {
    foreach line [lrange $unclocked 0 9] {
        puts "no single clock: $line"
    }
    error "[llength $unclocked] sinks are reached by no clock or by several"
}

# Report each clock against the limits
set failed 0
set table [list [format "%-6s %-9s %6s %7s %7s %7s %7s  %s" corner clock sinks min mean max skew result]]
set notes {}
foreach name $clock_names {
    set sorted [lsort -real -index 0 $latencies($name)]

    # Hold the registers and SRAMs to the limits. A clock gate's clock pin is a node of
    # the tree, not a sink: its early arrival is timed by the gating check instead.
    set balanced [lsearch -all -inline -not -exact -index 2 $sorted gate]
    set count [llength $balanced]
    if {$count == 0} {
        error "$name reaches no sink"
    }
    lassign [lindex $balanced 0] earliest earliest_pin
    lassign [lindex $balanced end] latest latest_pin
    set mean [expr {[tcl::mathop::+ {*}[lmap entry $balanced {lindex $entry 0}]] / $count}]
    set skew [expr {$latest - $earliest}]
    set result [expr {$latest <= $insertion_limit && $skew <= $skew_limit ? "PASS" : "FAIL"}]
    if {$result eq "FAIL"} {
        set failed 1
    }
    lappend table [format "%-6s %-9s %6d %7.1f %7.1f %7.1f %7.1f  %s" \
        $corner $name $count $earliest $mean $latest $skew $result]
    lappend notes [format "%s %s earliest %.1f ps at %s" $corner $name $earliest $earliest_pin]
    lappend notes [format "%s %s latest %.1f ps at %s" $corner $name $latest $latest_pin]

    # Split the spread by kind of sink
    foreach kind {register gate sram} {
        set times {}
        foreach entry $sorted {
            if {[lindex $entry 2] eq $kind} {
                lappend times [lindex $entry 0]
            }
        }
        if {[llength $times] > 0} {
            lappend notes [format "%s %s %-8s %6d sinks, %.1f to %.1f ps" $corner $name $kind \
                [llength $times] [lindex $times 0] [lindex $times end]]
        }
    }
}

puts "limits: insertion at most $insertion_limit ps, skew at most $skew_limit ps, no derates"
puts [join $table "\n"]
puts [join $notes "\n"]
if {$failed} {
    puts "clock report at $corner: FAIL"
    exit 1
}
puts "clock report at $corner: PASS"
