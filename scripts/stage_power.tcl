# Stage power estimate at TT

# Read the typical views and the stage's layout
foreach lib [concat $::env(TYPICAL_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
read_db $::env(STAGE_DB)
set stage $::env(STAGE)
read_sdc $::env(SDC_FILE)
if {$stage ni {synth place_global scan_stitch place_detail}} {
    set_propagated_clock [all_clocks]
}
source $::env(RC_SCRIPT)
set_wire_rc -clock -layer M5
if {[info exists ::env(STAGE_SPEF)] && $::env(STAGE_SPEF) ne ""} {
    read_spef $::env(STAGE_SPEF)
    set parasitics "extracted"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

# Annotate the workload's activity by pin name. The activity comes from a
# gate-level run of the workload on a routed netlist of the same synthesis;
# pins that this stage added or renamed take the timer's propagated activity.
if {![file readable $::env(STAGE_ACTIVITY)]} {
    error "no activity file $::env(STAGE_ACTIVITY)"
}
set activity [dict create]
set file [open $::env(STAGE_ACTIVITY)]
while {[gets $file line] >= 0} {
    if {[regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> name rate duty]} {
        dict set activity $name [list $rate $duty]
    }
}
close $file
if {[dict size $activity] == 0} {
    error "no activity in $::env(STAGE_ACTIVITY)"
}
set period [expr {1e-12 * [get_property [get_clocks core_clk] period]}]
set annotated 0
set pins 0
foreach pin [concat [get_pins -hierarchical *] [get_ports *]] {
    set name [string map {\\ {} / .} [get_full_name $pin]]
    if {[get_property $pin direction] eq "output" && [get_property $pin is_port] eq "0"} {
        incr pins
    }
    if {![dict exists $activity $name]} {
        continue
    }
    lassign [dict get $activity $name] rate duty
    if {[get_property $pin is_port]} {
        set_power_activity -input_ports $pin -activity [expr {$rate * $period}] -duty $duty -clock core_clk
    } else {
        set_power_activity -pins $pin -activity [expr {$rate * $period}] -duty $duty -clock core_clk
        if {[get_property $pin direction] eq "output"} {
            incr annotated
        }
    }
}

# Sum the power of the SRAMs and of the rest
set total 0.0
set macros 0.0
foreach inst [get_cells -hierarchical *] {
    set power [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
    set total [expr {$total + $power}]
    if {[get_property $inst ref_name] eq $::env(SRAM_MASTER)} {
        set macros [expr {$macros + $power}]
    }
}
# Add the fixed power that the limits give each SRAM, as sign-off does
set sram_count [llength [get_cells -hierarchical -filter "ref_name == $::env(SRAM_MASTER)"]]
set fixed [expr {1e-3 * $::env(SRAM_FIXED_MW) * $sram_count}]
set total [expr {$total + $fixed}]
set macros [expr {$macros + $fixed}]
report_power
puts [format "power %-13s %s, %d of %d output pins annotated" $stage $parasitics $annotated $pins]
puts [format "figures %-13s power_mw %.2f macro_mw %.2f logic_mw %.2f" $stage \
    [expr {1e3 * $total}] [expr {1e3 * $macros}] [expr {1e3 * ($total - $macros)}]]
