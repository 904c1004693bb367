# dpd synthesis

# Take the output folder, SHIFTS, thread count, SDC and RTL files from the command line
lassign $argv out_dir shifts threads sdc_file
set sources [lrange $argv 4 end]
file mkdir $out_dir
puts "synth: SHIFTS=$shifts, $threads threads, [llength $sources] sources, into $out_dir"

# Read the SS corner, LVT ahead of SLVT and the SRAM last, since the first library sets the units
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libs {}
foreach vt {LVT SLVT} {
    lappend libs $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
lappend libs $lib_dir/fakeram7_256x256.lib
read_liberty {*}$libs
set listing [open $out_dir/libs.txt w]
puts $listing [join $libs \n]
close $listing

# Bar the platform's weak cells, every flop or latch without a scan twin, and SLVT flops.
# Scan flops come from layout and clock gates from the RTL, never from mapping.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx* SDF* DFF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL}

# Keep every register of the RTL under its own name and polarity, for the RTL and equivalence checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design
set_reset_inputs {core_rst_n chain_rst_n ring_rst_n}
read_rtl -top dpd -parameter SHIFTS=$shifts {*}$sources
read_sdc -read_dir /opt/signoff $sdc_file
if {[llength [all_clocks]] != 2} { error "synth: $sdc_file gave [llength [all_clocks]] clocks, not 2" }

# Keep instantiated clock gates, also those that are always enabled
set gates [get_cells -quiet *u_icg]
if {[llength $gates]} { set_dont_touch $gates }
puts "synth: [llength $gates] instantiated clock gates held"

# Build
set_thread_count $threads
synthesize -stages $out_dir/stages

# Write the netlist, its constraints and the equivalence reference
write_netlist $out_dir/dpd.v
file copy -force $sdc_file $out_dir/dpd.sdc
write_reference -findings $out_dir/ref.findings $out_dir/ref.v

# Report
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_checks -path_count 10 > $out_dir/paths.txt
report_estimate -path_count 4 > $out_dir/estimate.txt

# Count cells by threshold voltage
set counts [dict create LVT 0 SLVT 0 macro 0 other 0]
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[string match *_ASAP7_75t_SL $master]} {
        dict incr counts SLVT
    } elseif {[string match *_ASAP7_75t_L $master]} {
        dict incr counts LVT
    } elseif {[string match fakeram* $master]} {
        dict incr counts macro
    } else {
        dict incr counts other
    }
}
set total 0
dict for {kind count} $counts { incr total $count }
set standard [expr {[dict get $counts LVT] + [dict get $counts SLVT]}]
set share [expr {$standard ? 100.0 * [dict get $counts SLVT] / $standard : 0.0}]
set record [open $out_dir/vt.txt w]
puts $record "shifts $shifts"
puts $record "cells $total"
dict for {kind count} $counts { puts $record "$kind $count" }
puts $record [format "slvt_share_pct %.1f" $share]
puts $record [format "worst_setup_slack_ps %.1f" [worst_slack -max]]
close $record
puts [format "synth: %d cells, %d SLVT (%.1f%% of standard cells), worst setup slack %.1f ps" \
    $total [dict get $counts SLVT] $share [worst_slack -max]]
