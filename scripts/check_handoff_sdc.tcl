# Hand-off constraints against sign-off's timing

package require json

set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set limit $::env(CHECK_LIMIT_PS)
set libraries $::env(CHECK_LIBS)
set netlist $::env(CHECK_NETLIST)
set spef $::env(CHECK_SPEF)
set sdc $::env(CHECK_SDC)
set signoff_report $::env(SIGNOFF_OUT)/report.json
set signoff_sdc $::env(SIGNOFF_OUT)/timing/$mode/$corner/effective.sdc
set faults 0

proc note {text} {
    puts "check-handoff-sdc: $text"
}

proc fault {text} {
    global mode corner faults
    puts "check-handoff-sdc: FAIL $mode $corner $text"
    incr faults
}

# Check the inputs
foreach file [concat $libraries $netlist $spef $sdc $signoff_report $signoff_sdc] {
    if {![file readable $file]} {
        fault "cannot read $file"
        exit 1
    }
}
if {[llength $libraries] == 0} {
    fault "no Liberty file given"
    exit 1
}

# Take sign-off's worst setup and hold of this mode and corner
set file [open $signoff_report]
set report [json::json2dict [read $file]]
close $file
set signoff {}
foreach side {setup hold} {
    set key ${side}_slack_${mode}_${corner}_ns
    if {![dict exists $report figures $key]} {
        fault "sign-off's report has no $key"
        exit 1
    }
    dict set signoff $side [expr {[dict get $report figures $key] * 1000.0}]
}

# Time the hand-off netlist, SPEF and constraints alone
note "$mode at $corner: [file tail $netlist], [file tail $spef], [file tail $sdc]"
foreach lib $libraries {
    read_liberty $lib
}
read_verilog $netlist
link_design $::env(DESIGN_NAME)
read_sdc $sdc
read_spef $spef

# Time recovery, removal and clock gating checks too, as sign-off does
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Compare the worst slacks
foreach side {setup hold} delay {max min} {
    set slack [expr {[sta::worst_slack_cmd $delay] * 1e12}]
    if {abs($slack) > 1e9} {
        fault "no $side path is timed"
        continue
    }
    set apart [expr {round(($slack - [dict get $signoff $side]) * 1000) / 1000.0}]
    puts [format "%-5s %-2s %-5s hand-off %10.3f ps  sign-off %10.3f ps  apart %7.3f ps" \
        $mode $corner $side $slack [dict get $signoff $side] $apart]
    if {abs($apart) > $limit} {
        fault [format "worst %s slack is %.3f ps from sign-off's (limit %s ps)" $side $apart $limit]
    }
}

# Split a written SDC into commands, without comments and blank lines
proc sdc_commands {path} {
    set file [open $path]
    set text [string map [list "\\\n" " "] [read $file]]
    close $file
    set commands {}
    foreach line [split $text "\n"] {
        set line [regsub -all {\s+} [string trim $line] " "]
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        lappend commands $line
    }
    return $commands
}

# Compare the constraints as read here with those sign-off read, written alike
set written $::env(CHECK_DIR)/${mode}_${corner}.sdc
set_cmd_units -time ns -capacitance fF -resistance kohm
write_sdc -no_timestamp -digits 6 $written
set here [sdc_commands $written]
set there [sdc_commands $signoff_sdc]
set missing {}
set count_here {}
set count_there {}
set extra {}
foreach command $there {
    dict incr count_there $command
}
foreach command $here {
    dict incr count_here $command
}
foreach command [lsort -unique $there] {
    if {![dict exists $count_here $command] || [dict get $count_here $command] < [dict get $count_there $command]} {
        lappend missing $command
    }
}
foreach command [lsort -unique $here] {
    if {![dict exists $count_there $command] || [dict get $count_there $command] < [dict get $count_here $command]} {
        lappend extra $command
    }
}
note "$mode at $corner: [llength $here] constraint commands as read, sign-off read [llength $there]"
if {[llength $missing] || [llength $extra]} {
    fault "the constraints as read differ from sign-off's in [llength $missing] of its commands and [llength $extra] of the hand-off's"
    foreach command [lrange $missing 0 4] {
        note "  sign-off only: [string range $command 0 200]"
    }
    foreach command [lrange $extra 0 4] {
        note "  hand-off only: [string range $command 0 200]"
    }
}

if {$faults} {
    note "$mode at $corner: FAILED, faults: $faults"
    exit 1
}
note "$mode at $corner: passed"
