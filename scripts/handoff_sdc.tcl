# Hand-off constraints of one mode at one corner

set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set source_sdc $::env(HANDOFF_SOURCE)
set output $::env(HANDOFF_OUT)
set libraries $::env(HANDOFF_LIBS)
set lefs [concat $::env(TECH_LEF) $::env(SC_LEFS) $::env(MACRO_LEFS)]

# Check the inputs
foreach file [concat $lefs $libraries $::env(HANDOFF_NETLIST) $::env(HANDOFF_SPEF) $source_sdc] {
    if {![file readable $file]} {
        error "cannot read $file"
    }
}
if {[llength $libraries] == 0} {
    error "no Liberty file given for $corner"
}

# Read the netlist and SPEF of the hand-off with the corner's views
# The LEFs are read too, so that the arrival helper can tell the SRAMs from the registers.
puts "handoff-sdc: $mode at $corner from $source_sdc"
foreach lef $lefs {
    read_lef $lef
}
foreach lib $libraries {
    read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(DESIGN_NAME)
read_spef $::env(HANDOFF_SPEF)
set clock_tree_built 1

# The source constraints give times in ps and loads in fF, the units of the kit's Liberty
if {abs([sta::unit_scale time] / 1e-12 - 1) > 1e-6 || abs([sta::unit_scale capacitance] / 1e-15 - 1) > 1e-6} {
    error "the Liberty files are not in ps and fF"
}

# Split the constraints into whole commands, comments and blank lines
set file [open $source_sdc]
set lines [split [string trimright [read $file] "\n"] "\n"]
close $file
set commands {}
set pending ""
foreach line $lines {
    append pending $line
    if {![info complete $pending] || [regexp {\\$} $line]} {
        append pending "\n"
        continue
    }
    lappend commands $pending
    set pending ""
}
if {$pending ne ""} {
    error "$source_sdc ends inside a command"
}

proc plain_number {value} {
    if {[string is double -strict $value] && $value == round($value)} {
        return [expr {round($value)}]
    }
    return $value
}

# Words of an at_mean_arrival result, with the reference pin by name
proc reference_words {words} {
    set text {}
    foreach {option value} $words {
        if {$option eq "-reference_pin"} {
            lappend text $option "\[get_pins {[get_full_name $value]}\]"
        } else {
            lappend text $option $value
        }
    }
    return [join $text " "]
}

# Replace each use of a variable of the constraints by its text
proc resolve {command replacements} {
    set text ""
    set start 0
    while {[regexp -indices -start $start {(\{\*\})?\$([A-Za-z]\w*)} $command match expand name]} {
        lassign $match first last
        set name [string range $command {*}$name]
        append text [string range $command $start [expr {$first - 1}]]
        if {![dict exists $replacements $name]} {
            error "no value for \$$name in: $command"
        }
        set value [dict get $replacements $name]
        if {[lindex $expand 0] < 0 && [regexp {\s} $value] && ![string match {\[*\]} $value]} {
            error "\$$name holds several words without {*} in: $command"
        }
        append text $value
        set start [expr {$last + 1}]
    }
    append text [string range $command $start end]
}

# Run each command, and write it out with its variables resolved
set replacements {}
set out [list "[lindex $lines 0] at $corner" \
    "# Written by scripts/handoff_sdc.tcl from $source_sdc on the routed netlist and its SPEF. Do not edit." \
    "" "set_units -time ps -capacitance fF"]
set delays 0
foreach command [lrange $commands 1 end] {
    if {[string trim $command] eq "" || [string index [string trimleft $command] 0] eq "#"} {
        lappend out $command
        continue
    }
    if {[catch {uplevel #0 $command} message]} {
        error "$source_sdc: $message in: $command"
    }
    regexp {^\s*(\S+)} $command -> verb
    if {$verb eq "source"} {
        lappend out "set_propagated_clock \[all_clocks\]" "set_operating_conditions -analysis_type on_chip_variation"
        continue
    }
    if {$verb eq "set"} {
        if {![regexp {^\s*set\s+([A-Za-z]\w*)\s+(.+?)\s*$} $command -> name value]} {
            error "$source_sdc: can't read the assignment: $command"
        }
        if {[regexp {^\[at_mean_arrival\s+(\S+)\]$} $value -> clock]} {
            set words [set ::$name]
            if {[lsearch -exact $words -reference_pin] < 0} {
                error "$clock has no reference pin: the clock tree is missing"
            }
            dict set replacements $name [reference_words $words]
            set reference [get_full_name [lindex $words [expr {[lsearch -exact $words -reference_pin] + 1}]]]
            lappend out [format "# %s counts from %s, the register nearest its mean clock arrival of %.1f ps" \
                $clock $reference [mean_clock_arrival $clock]]
            puts "handoff-sdc: $clock from $reference"
        } elseif {[regexp {^\[(get|all)_} $value]} {
            dict set replacements $name [resolve $value $replacements]
        } else {
            dict set replacements $name [plain_number [set ::$name]]
        }
        continue
    }
    if {$verb in {set_input_delay set_output_delay}} {
        incr delays
    }
    lappend out [resolve $command $replacements]
}

# Write the file, one blank line at most between groups
set text [regsub -all {\n{3,}} [join $out "\n"] "\n\n"]
set file [open $output w]
puts $file $text
close $file
puts "handoff-sdc: wrote $output with $delays port delay commands"
