# Floorplan

source [file dirname [info script]]/common.tcl

# Read the netlist
read_libraries
read_physical
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)
read_constraints

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::env(SITE_NAME)]
    if {$site ne "NULL"} {
        break
    }
}
set row_height [microns [$site getHeight]]
set site_width [microns [$site getWidth]]

# Find the SRAMs by master and instance name
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(SRAM_MASTER)} {
        lappend srams $inst
    }
}
proc find_sram {srams name} {
    set found {}
    foreach inst $srams {
        if {[regexp "(^|\[./\])${name}(\[./\]|\$)" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one $::env(SRAM_MASTER) named $name, found [llength $found]"
    }
    return [lindex $found 0]
}
set pairs {}
foreach pair $::env(SRAM_PAIRS) {
    lassign [split $pair :] west east
    lappend pairs [list [find_sram $srams $west] [find_sram $srams $east]]
}
if {[llength $srams] != 2 * [llength $pairs]} {
    error "netlist has [llength $srams] $::env(SRAM_MASTER), the plan [expr {2 * [llength $pairs]}]"
}
set sram_master [[lindex $srams 0] getMaster]
set sram_width [microns [$sram_master getWidth]]
set sram_height [microns [$sram_master getHeight]]

# Take the outline frozen with the RTL
set margin $::env(CORE_MARGIN)
set die_width $::env(DIE_WIDTH)
set die_height $::env(DIE_HEIGHT)
set core_width [expr {$die_width - 2 * $margin}]
set core_height [expr {$die_height - 2 * $margin}]
set rows [expr {round($core_height / $row_height)}]
if {abs($rows * $row_height - $core_height) > 1e-6} {
    error "core height $core_height um is not a whole number of $row_height um rows"
}
set step $::env(DIE_WIDTH_STEP)
if {abs($die_width / $step - round($die_width / $step)) > 1e-6} {
    error "die width $die_width um is not a multiple of $step um"
}

# Check that the SRAM row fits and its pins sit on M4 tracks
set line_channel $::env(LINE_CHANNEL)
set cell_channel $::env(CELL_CHANNEL)
set pair_gap $::env(PAIR_GAP)
set pair_count [llength $pairs]
set sram_row [expr {2 * $pair_count * $sram_width + ($pair_count - 1) * ($line_channel + $pair_gap) \
    + $cell_channel}]
set channel_room [expr {($pair_count - 1) * $line_channel + $cell_channel}]
set tightest [expr {$sram_row - (1.0 - $::env(CHANNEL_SHRINK)) * $channel_room}]
if {$core_width < $tightest} {
    error "core width $core_width um is below the $tightest um that the SRAM row needs"
}
set m4 [$tech findLayer M4]
set m4_pitch [$m4 getPitchY]
if {$m4_pitch == 0} {
    set m4_pitch [$m4 getPitch]
}
set sram_y [expr {[dbu $margin] + $rows * [dbu $row_height] - [dbu $sram_height]}]
if {$sram_y % $m4_pitch != 0} {
    error "the SRAM pins at the core's top edge miss the M4 tracks"
}

initialize_floorplan -site $::env(SITE_NAME) \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
log_step [format "die %.3f x %.3f um, core %.3f x %.3f um, %d rows" \
    $die_width $die_height $core_width $core_height $rows]

# Make the routing tracks
make_tracks M1 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
foreach offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
    make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $offset -y_pitch 0.270
}
make_tracks M3 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.012 -y_pitch 0.048
make_tracks M5 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048
make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.016 -y_pitch 0.064
make_tracks M8 -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080
make_tracks M9 -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080
make_tracks Pad -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080

# Give M7 two of every three tracks, leaving the reserved ones out
set m7 [$tech findLayer M7]
set reserved_offset [dbu $::env(RESERVED_M7_OFFSET)]
set reserved_pitch [dbu $::env(RESERVED_M7_PITCH)]
set m7_pitch [$m7 getPitch]
set die_x [dbu $die_width]
set die_y [dbu $die_height]
set grid [odb::dbTrackGrid_create $block $m7]
foreach shift [list $m7_pitch [expr {2 * $m7_pitch}]] {
    set origin [expr {$reserved_offset + $shift}]
    $grid addGridPatternX $origin [expr {($die_x - $origin) / $reserved_pitch + 1}] $reserved_pitch
}
set origin [dbu 0.016]
$grid addGridPatternY $origin [expr {($die_y - $origin) / $m7_pitch + 1}] $m7_pitch

# Block the reserved M7 tracks for routing
set half_width [expr {[$m7 getWidth] / 2}]
set reserved 0
for {set x $reserved_offset} {$x < $die_x} {incr x $reserved_pitch} {
    odb::dbObstruction_create $block $m7 [expr {$x - $half_width}] 0 [expr {$x + $half_width}] $die_y
    incr reserved
}
log_step "$reserved reserved M7 tracks blocked"

# Scale the channels to the core width
set scale [expr {1.0 + ($core_width - $sram_row) / $channel_room}]
set line_channel [expr {$line_channel * $scale}]
set cell_channel [expr {$cell_channel * $scale}]
log_step [format "channels %.2f um between line SRAMs, %.2f um between cell SRAMs" \
    $line_channel $cell_channel]

# Place the SRAM pairs along the north edge, pins facing
set core_top [expr {$die_height - $margin}]
set sram_y [expr {$core_top - $sram_height}]
set x $margin
set index 0
foreach pair $pairs {
    incr index
    set channel [expr {$index == $pair_count ? $cell_channel : $line_channel}]
    lassign $pair west east
    set west_x [microns [dbu $x]]
    set east_x [microns [dbu [expr {$x + $sram_width + $channel}]]]
    set east_x [expr {min($east_x, $die_width - $margin - $sram_width)}]
    place_macro -macro_name [$west getName] -location [list $west_x $sram_y] -orientation MY -exact
    place_macro -macro_name [$east getName] -location [list $east_x $sram_y] -orientation R0 -exact
    $west setPlacementStatus LOCKED
    $east setPlacementStatus LOCKED
    set x [expr {$east_x + $sram_width + $pair_gap}]
}
foreach inst $srams {
    set box [$inst getBBox]
    log_step [format "%s %s at %.3f %.3f" [$inst getName] [$inst getOrient] \
        [microns [$box xMin]] [microns [$box yMin]]]
}

# The halo keeps the SRAM edges free of rows. The channels get no blockage:
# the placer leaves them at 30 to 55% on its own, the legalizer treats a
# partial blockage as a hard one, and a hard strip down the middle of each
# channel cost about 70 ps of setup slack at global routing.
set halo_x $::env(MACRO_HALO_X)
set halo_y $::env(MACRO_HALO_Y)

# Cut the rows and place the taps
tapcell -distance $::env(TAP_DISTANCE) \
    -tapcell_master $::env(TAP_CELL) \
    -endcap_master $::env(TAP_CELL) \
    -halo_width_x $halo_x \
    -halo_width_y $halo_y

# Place the chain and ring pins opposite each other on M4
proc pin_track {value offset pitch} {
    return [expr {$offset + $pitch * round(($value - $offset) / $pitch)}]
}
set pin_length 0.24
set west_pins {chain_in_valid}
set east_pins {chain_out_valid}
for {set bit 0} {$bit < 40} {incr bit} {
    lappend west_pins "chain_in_flit\[$bit\]"
    lappend east_pins "chain_out_flit\[$bit\]"
}
lappend west_pins {} ring_in_valid
lappend east_pins {} ring_out_valid
for {set bit 0} {$bit < 48} {incr bit} {
    lappend west_pins "ring_in_data\[$bit\]"
    lappend east_pins "ring_out_data\[$bit\]"
}
set edge_pitch $::env(EDGE_PIN_PITCH)
set span [expr {([llength $west_pins] - 1) * $edge_pitch}]
set edge_bottom [expr {($margin + $sram_y - $halo_y - $span) / 2}]
set y $edge_bottom
foreach west $west_pins east $east_pins {
    if {$west ne ""} {
        set track [pin_track $y 0.012 0.048]
        place_pin -pin_name $west -layer M4 -location [list [expr {$pin_length / 2}] $track] \
            -pin_size [list $pin_length 0.024]
        place_pin -pin_name $east -layer M4 \
            -location [list [expr {$die_width - $pin_length / 2}] $track] \
            -pin_size [list $pin_length 0.024]
    }
    set y [expr {$y + $edge_pitch}]
}

# Place the clock, reset and scan pins on the south edge
proc south_pin {name x} {
    set track [pin_track $x 0.012 0.048]
    place_pin -pin_name $name -layer M5 -location [list $track [expr {$::pin_length / 2}]] \
        -pin_size [list 0.024 $::pin_length]
}
set middle [expr {$die_width / 2}]
south_pin core_clk $middle
south_pin ring_clk [expr {$middle + 4.8}]
south_pin scan_en [expr {$middle - 2.4}]
south_pin core_rst_n [expr {$middle - 4.8}]
south_pin chain_rst_n [expr {$middle - 7.2}]
south_pin ring_rst_n [expr {$middle + 7.2}]
set chains $::env(SCAN_CHAINS)
for {set chain 0} {$chain < $chains - 1} {incr chain} {
    set x [expr {$margin + $core_width * ($chain + 0.5) / ($chains - 1)}]
    south_pin "scan_in\[$chain\]" [expr {$x - 1.2}]
    south_pin "scan_out\[$chain\]" [expr {$x + 1.2}]
}
set x [expr {$die_width - $margin - 12.0}]
south_pin "scan_in\[[expr {$chains - 1}]\]" [expr {$x - 1.2}]
south_pin "scan_out\[[expr {$chains - 1}]\]" [expr {$x + 1.2}]

# Let the pixel pins find their order under the line buffer, or, where
# PIN_POSITIONS_LEF names an abstract, place every signal pin at its recorded
# position in that abstract, so that a new netlist keeps another layout's pins.
# SOUTH_PIN_POSITIONS_LEF takes only the south-edge pins from the abstract and
# keeps the west and east pins placed above, for an outline of another height.
set south_only 0
if {[info exists ::env(SOUTH_PIN_POSITIONS_LEF)] && $::env(SOUTH_PIN_POSITIONS_LEF) ne ""} {
    if {[info exists ::env(PIN_POSITIONS_LEF)] && $::env(PIN_POSITIONS_LEF) ne ""} {
        error "PIN_POSITIONS_LEF and SOUTH_PIN_POSITIONS_LEF are both set"
    }
    set ::env(PIN_POSITIONS_LEF) $::env(SOUTH_PIN_POSITIONS_LEF)
    set south_only 1
}
if {[info exists ::env(PIN_POSITIONS_LEF)] && $::env(PIN_POSITIONS_LEF) ne ""} {
    set file [open $::env(PIN_POSITIONS_LEF)]
    set recorded [dict create]
    set pin ""
    set layer ""
    while {[gets $file line] >= 0} {
        if {[regexp {^  PIN (\S+)$} $line -> name]} {
            set pin $name
            set layer ""
        } elseif {[regexp {^  END (\S+)$} $line]} {
            set pin ""
        } elseif {$pin ne "" && [regexp {^\s+LAYER (\S+) ;$} $line -> name]} {
            set layer $name
        } elseif {$pin ne "" && [regexp {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;$} $line -> x0 y0 x1 y1]} {
            if {$layer in {M8 M9}} {
                continue
            }
            if {[dict exists $recorded $pin]} {
                error "$::env(PIN_POSITIONS_LEF): pin $pin has more than one shape"
            }
            dict set recorded $pin [list $layer $x0 $y0 $x1 $y1]
        }
    }
    close $file
    set placed 0
    set kept 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {![dict exists $recorded $name]} {
            error "$::env(PIN_POSITIONS_LEF) records no position for pin $name"
        }
        lassign [dict get $recorded $name] layer x0 y0 x1 y1
        if {$south_only && $y0 != 0} {
            if {$name ni $west_pins && $name ni $east_pins} {
                error "$::env(PIN_POSITIONS_LEF) records $name off the south edge, and it is no west or east pin"
            }
            dict unset recorded $name
            incr kept
            continue
        }
        place_pin -pin_name $name -layer $layer -location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] \
            -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
        dict unset recorded $name
        incr placed
    }
    if {[dict size $recorded]} {
        error "$::env(PIN_POSITIONS_LEF) records pins that the netlist lacks: [dict keys $recorded]"
    }
    log_step "$placed signal pins placed at their positions in $::env(PIN_POSITIONS_LEF)"
    if {$south_only} {
        if {$kept != [llength $west_pins] + [llength $east_pins] - 2} {
            error "$kept west and east pins kept, the edges have [expr {[llength $west_pins] + [llength $east_pins] - 2}]"
        }
        log_step "$kept west and east pins kept at [format %.3f $edge_pitch] um from y = [format %.3f $edge_bottom] um"
    }
} else {
    lassign $::env(PIXEL_PIN_SPAN) first last
    set pixel_pins [get_ports pix_*]
    set_io_pin_constraint -pin_names $pixel_pins \
        -region bottom:[expr {$first * $die_width}]-[expr {$last * $die_width}]
    place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
}

# Report the starting utilization of the fixed core
report_utilization "floorplan, starting"
save_stage floorplan
