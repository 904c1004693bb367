# Scan-enable timing at one corner

set corner $::env(SCAN_EN_CORNER)
set sdc $::env(SCAN_EN_SDC)

# Check the inputs
set libraries $::env(SCAN_EN_LIBS)
set layout [list $::env(SCAN_EN_DEF) $::env(SCAN_EN_SPEF) $sdc]
foreach file [concat $::env(TECH_LEF) $::env(SC_LEFS) $::env(MACRO_LEFS) $libraries $layout] {
    if {![file readable $file]} {
        error "cannot read $file"
    }
}

# Read the layout with the corner's views
puts "scan enable at $corner: [llength $libraries] Liberty files, $sdc"
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib $libraries {
    read_liberty $lib
}
read_def $::env(SCAN_EN_DEF)
read_spef $::env(SCAN_EN_SPEF)
set clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Every scan flop and clock gate takes scan_en on its SE pin, but for the spare flops,
# whose SE is tied low until a fix takes one
set port [get_ports scan_en]
set loads [dict create]
set spares 0
foreach pattern {SDF* ICG*} kind {"scan flop SE" "clock gate SE"} {
    foreach cell [get_cells -quiet -filter "ref_name =~ $pattern"] {
        if {[string match spare_* [get_full_name $cell]]} {
            incr spares
            continue
        }
        dict lappend loads $kind [get_full_name [get_pins [get_full_name $cell]/SE]]
    }
    if {![dict exists $loads $kind]} {
        error "no $pattern cell in the layout"
    }
}
puts "spare flops left out: $spares"

# Take the worst setup and hold slack of each endpoint from scan_en
proc worst_from {port delay} {
    set slacks [dict create]
    foreach path [find_timing_paths -from $port -path_delay $delay -group_path_count 1000000 \
                      -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set pin [get_full_name [get_property $path endpoint]]
        set slack [get_property $path slack]
        if {![dict exists $slacks $pin] || $slack < [dict get $slacks $pin]} {
            dict set slacks $pin $slack
        }
    }
    return $slacks
}
set setups [worst_from $port max]
set holds [worst_from $port min]
puts "paths from scan_en: [dict size $setups] setup endpoints, [dict size $holds] hold endpoints"

# Sort the other endpoints behind scan_en, such as the SRAM enable gating
set known [concat {*}[dict values $loads]]
foreach pin [lsort -unique [concat [dict keys $setups] [dict keys $holds]]] {
    if {$pin in $known} {
        continue
    }
    if {[get_pins -quiet $pin] eq ""} {
        dict lappend loads "output port" $pin
        continue
    }
    set cell [get_property [get_cells -of_objects [get_pins $pin]] ref_name]
    set name [get_property [get_pins $pin] lib_pin_name]
    if {$cell eq $::env(SRAM_MASTER)} {
        set kind "SRAM [regsub {\[.*} $name {}]"
    } else {
        set kind "$cell [regsub {\[.*} $name {}]"
    }
    dict lappend loads $kind $pin
}

set failed 0
puts [format "%-28s %6s %6s %12s %12s" load count timed "setup ps" "hold ps"]
dict for {kind pins} $loads {
    set worst_setup ""
    set worst_hold ""
    set timed 0
    foreach pin $pins {
        if {![dict exists $setups $pin] || ![dict exists $holds $pin]} {
            if {[incr failed] <= 5} {
                puts "FAIL $pin: no timed setup and hold path from scan_en"
            }
            continue
        }
        incr timed
        set setup [dict get $setups $pin]
        set hold [dict get $holds $pin]
        if {$worst_setup eq "" || $setup < $worst_setup} {
            set worst_setup $setup
        }
        if {$worst_hold eq "" || $hold < $worst_hold} {
            set worst_hold $hold
        }
    }
    if {$timed == 0} {
        puts [format "%-28s %6d %6d %12s %12s" $kind [llength $pins] 0 - -]
        continue
    }
    puts [format "%-28s %6d %6d %12.1f %12.1f" $kind [llength $pins] $timed $worst_setup $worst_hold]
    if {$worst_setup < 0 || $worst_hold < 0} {
        puts "FAIL $kind: negative slack from scan_en"
        incr failed
    }
}

# Show the worst path of each kind of check
report_checks -from $port -path_delay max -digits 1 -fields {slew cap fanout}
report_checks -from $port -path_delay min -digits 1

if {$failed > 0} {
    puts "scan enable at $corner: FAIL, $failed faults"
    exit 1
}
puts "scan enable at $corner: PASS"
