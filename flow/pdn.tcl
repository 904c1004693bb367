# Power grid

source [file dirname [info script]]/common.tcl

load_stage scan_swap 0
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Connect the supplies of every cell
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# Sizing, per rail at SS (0.63 V, 12.6 mV allowed) and FF (0.77 V, 15.4 mV):
# about 22 mW of logic at SS and 30 mW at FF before the clock tree, and 1 mW
# per SRAM. The placer packs the logic to about 60% in places, so the sums take
# 3.5 uA/um2 as the local current density, three times the average. Sheet
# resistances follow the platform's RC figures: M1 1.3, M2 0.83, M5 0.46,
# M6 0.38 and M8/M9 0.34 ohm per square.
#   M1/M2 rails, 0.54 um apart per net, fed by M5 every 5.4 um:       0.3 mV
#   M5 at 0.12 um (3.9 ohm/um), fed by M6 every 5.4 um:               0.3 mV
#   M6 at 0.288 um under an M8 strap, one via stack every 0.384 um:   0.1 mV
#   M8 at 0.544 um (0.63 ohm/um), fed by M9 every 21.6 um:            0.7 mV
#   via stacks M2-M5 (46 ohm a cut) and M5-M6 (two cuts, 5.9 ohm):    1.1 mV
# That is about 2.5 mV, or 0.4% at SS. The margin is for what the sums leave
# out: current that enters a cell or an SRAM at one point, and the dead ends
# of straps at the core edges and in the channels. The SRAM's M4 stripes are
# crossed by six M5 straps of each net. M9 is the block's pin layer and is
# fed along its length. The last stage analyses the routed grid at both
# corners; its deepest drop lies in the channels.
set rail_width 0.018
set m5_width 0.12
set m5_pitch 5.4
set m6_width 0.288
set m6_pitch 5.4
set m8_width 0.544
set m9_width 1.2
set m9_pitch 21.6

# Build the core grid
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch -offset 1.35 \
    -spacing [expr {$m5_pitch / 2 - $m5_width}]
add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch $m6_pitch -offset 1.35 \
    -spacing [expr {$m6_pitch / 2 - $m6_width}]
add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch $m6_pitch \
    -offset [expr {1.35 - ($m8_width - $m6_width) / 2}] -spacing [expr {$m6_pitch / 2 - $m8_width}]
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $m9_pitch -offset 4.8 \
    -spacing [expr {$m9_pitch / 2 - $m9_width}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join the SRAMs' M4 supply stripes to the M5 straps that cross them
define_pdn_grid -name sram -macro -cells $::env(SRAM_MASTER) -voltage_domains CORE -halo 0
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# Stack M6 to M8 by hand, so that the M7 landing of each stack sits on an
# ordinary track between two reserved ones; pdngen would spread its M7 over them.
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]
set m8 [$tech findLayer M8]
set v6 [$tech findLayer V6]
set v7 [$tech findLayer V7]
set cut [dbu 0.032]
set cut_pitch [dbu 0.078]
set cuts [expr {([dbu $m6_width] - 2 * [dbu 0.011] - $cut) / $cut_pitch + 1}]
set column [expr {($cuts - 1) * $cut_pitch + $cut}]
set enclosure [dbu 0.011]
set half [expr {$cut / 2}]
set low [expr {-$column / 2}]
foreach name {pdn_via67 pdn_via78} lower [list $m6 $m7] cut_layer [list $v6 $v7] upper [list $m7 $m8] {
    set via [odb::dbVia_create $block $name]
    foreach layer [list $lower $upper] {
        if {$layer eq $m7} {
            odb::dbBox_create $via $layer -$half [expr {$low - $enclosure}] $half [expr {$enclosure - $low}]
        } else {
            odb::dbBox_create $via $layer [expr {-$half - $enclosure}] $low [expr {$half + $enclosure}] [expr {-$low}]
        }
    }
    for {set index 0} {$index < $cuts} {incr index} {
        set y [expr {$low + $index * $cut_pitch}]
        odb::dbBox_create $via $cut_layer -$half $y $half [expr {$y + $cut}]
    }
    set stack_via($name) $via
}

set reserved_offset [dbu $::env(RESERVED_M7_OFFSET)]
set reserved_pitch [dbu $::env(RESERVED_M7_PITCH)]
set landing [expr {$reserved_offset + [$m7 getPitch]}]
set stack_step [expr {2 * $reserved_pitch}]
set stacks 0
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set m6_boxes {}
    set m8_boxes {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                continue
            }
            if {[$box getTechLayer] eq $m6} {
                lappend m6_boxes $box
            } elseif {[$box getTechLayer] eq $m8} {
                lappend m8_boxes $box
            }
        }
    }
    set swire [odb::dbSWire_create $net ROUTED]
    foreach lower $m6_boxes {
        foreach upper $m8_boxes {
            if {[$upper yMin] > [$lower yMin] || [$upper yMax] < [$lower yMax]} {
                continue
            }
            set x_low [expr {max([$lower xMin], [$upper xMin]) + $cut}]
            set x_high [expr {min([$lower xMax], [$upper xMax]) - $cut}]
            set y [expr {([$lower yMin] + [$lower yMax]) / 2}]
            set x [expr {$landing + $stack_step * int(ceil(double($x_low - $landing) / $stack_step))}]
            for {} {$x <= $x_high} {incr x $stack_step} {
                odb::dbSBox_create $swire $stack_via(pdn_via67) $x $y STRIPE
                odb::dbSBox_create $swire $stack_via(pdn_via78) $x $y STRIPE
                incr stacks
            }
        }
    }
}
log_step "$stacks via stacks from M6 to M8, $cuts cuts each"

check_power_grid -net VDD
check_power_grid -net VSS
save_stage pdn
