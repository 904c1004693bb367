# Innisfail-DPD functional mode

# The core clock's period in ps is a setting: 909 ps (1.1 GHz, releases 1.0 to 1.2)
# unless DPD_CORE_PERIOD names another, as the 1.4 GHz grade does with 714 ps.
# Crossings and asynchronous inputs are bound to one functional core period in
# both modes, so the bound follows the same setting.
if {[info exists ::env(DPD_CORE_PERIOD)] && $::env(DPD_CORE_PERIOD) ne ""} {
    set functional_period $::env(DPD_CORE_PERIOD)
} else {
    set functional_period 909
}
set core_period $functional_period
set ring_period 10000
set crossing_bound $functional_period

# Clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Scan shift is off in functional mode, so the clock gates and the SRAM accesses follow their own enables.
set_case_analysis 0 [get_ports scan_en]

# Derates
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
# The SRAMs have a typical view only, so their clock-to-output takes twice the
# derate. Their setup and hold checks are not derated (that needs -cell_check).
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x256]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_inputs]
set_load 4 [all_outputs]

# Budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]
set core_port [expr {ceil(0.35 * $core_period)}]
set ring_port [expr {ceil(0.35 * $ring_period)}]

# Pixel stream
set pixel_inputs [get_ports {pix_valid pix_left* pix_right* pix_sof pix_sol pix_eol pix_eof}]
set_input_delay {*}$core -max 450 $pixel_inputs
set_input_delay {*}$core -min 0 $pixel_inputs

# Flit chain
set_input_delay {*}$core -max $core_port [get_ports {chain_in_valid chain_in_flit*}]
set_input_delay {*}$core -min 0 [get_ports {chain_in_valid chain_in_flit*}]
set_output_delay {*}$core -max $core_port [get_ports {chain_out_valid chain_out_flit*}]
set_output_delay {*}$core -min 0 [get_ports {chain_out_valid chain_out_flit*}]

# Register ring
set_input_delay {*}$ring -max $ring_port [get_ports {ring_in_valid ring_in_data*}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_valid ring_in_data*}]
set_output_delay {*}$ring -max $ring_port [get_ports {ring_out_valid ring_out_data*}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_valid ring_out_data*}]

# Scan chains 0 to 6 on core_clk, chain 7 on ring_clk
set core_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max $core_port $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max $core_port $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$ring -max $ring_port [get_ports {scan_in[7]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring -max $ring_port [get_ports {scan_out[7]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[7]}]

# Resets
set resets [get_ports {core_rst_n chain_rst_n ring_rst_n}]
# The reset pins are asserted at any time and reach only the reset synchronizers, so they get a bound of one functional core period instead of a budget.
set_max_delay $crossing_bound -ignore_clock_latency -from $resets
# The synchronizer takes a reset edge at any phase of its clock, so there is no hold requirement.
set_false_path -hold -from $resets

# Crossings between core_clk and ring_clk
set core_first_stages [get_pins u_cdc.u_*_sync.stage1*/D]
set ring_first_stages [get_pins u_ring.u_*_sync.stage1*/D]
set active_bank [get_pins {u_cdc.cfg_*/D u_cdc.loaded_tag*/D}]
set status_mirror [get_pins u_ring.status_mirror*/D]
# The snapshot acknowledge and status acknowledge are four-phase levels into two-stage synchronizers, bounded to one functional core period so that the handshake latency stays known.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to $core_first_stages
# A synchronizer first stage may resolve either way, so hold across the crossing is not checked.
set_false_path -hold -from [get_clocks ring_clk] -to $core_first_stages
# The snapshot request and status request enter ring_clk synchronizers, bounded like the levels above.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to $ring_first_stages
# A ring_clk synchronizer first stage may resolve either way too, so hold across the crossing is not checked.
set_false_path -hold -from [get_clocks core_clk] -to $ring_first_stages
# The transfer bank holds still while the acknowledge is high, and the active bank loads only after the synchronized acknowledge, so one functional core period bounds the bus.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells u_ring.transfer_*] -to $active_bank
# The transfer bank changes only while the acknowledge is low, so there is no hold requirement at the active bank.
set_false_path -hold -from [get_cells u_ring.transfer_*] -to $active_bank
# The status hold register is stable while the request is high, and the mirror loads it only after the synchronized request, so one functional core period bounds the bus.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells u_cdc.status_data*] -to $status_mirror
# The hold register changes only after the mirror has taken it, so there is no hold requirement at the mirror.
set_false_path -hold -from [get_cells u_cdc.status_data*] -to $status_mirror

# Line SRAM write data
# The write-data register never loads at an edge where its SRAM writes, as an assertion in dpd_linebuf shows, so hold on wd_in is checked one cycle earlier.
set_multicycle_path -hold 1 -to [get_pins u_linebuf.u_lb*.u_ram/wd_in*]

# Cell SRAM write data, in the low-power build alone (DPD_CELL_WD_HOLD set to 1)
# The registers that feed wd_in never load at an edge where their SRAM writes, as the assertions low_data_hold and high_data_hold in dpd_cell_accum show, so hold on wd_in is checked one cycle earlier.
if {[info exists ::env(DPD_CELL_WD_HOLD)] && $::env(DPD_CELL_WD_HOLD) eq "1"} {
    set_multicycle_path -hold 1 -to [get_pins u_cell_accum.u_cs*.u_ram/wd_in*]
}
