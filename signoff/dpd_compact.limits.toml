# Innisfail-DPD disparity engine, compact build: the specification's limits.
# Every limit is the low-power build's, with the shorter outline as the goal on the die area.

kind = "block"
kit = "asap7"
cells = 100000                 # ceiling: twice the planned 50,000 placed cells

[limits]
ir_drop_pct = 2.0              # static drop per rail, 1 mW per SRAM included

[routing]
top_layer = "M7"               # every third M7 track stays free for the integrator's buses
top_supply_layer = "M9"        # M8 and M9 carry power

[power]
macro_mw.fakeram7_256x256 = 1.0

[timing]
max_delay_ns = 0.909           # crossings and asynchronous inputs within one core period

# Clocks by mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["core_clk", "ring_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Port budgets by interface
[[timing.port]]
name = ["pix_*"]
modes = ["func"]
input_ns = [0.0, 0.450]

[[timing.port]]
name = ["chain_in_*", "ring_in_*"]
modes = ["func", "shift"]
input_pct = [0, 35]

[[timing.port]]
name = ["chain_out_*", "ring_out_*"]
modes = ["func", "shift"]
output_pct = [0, 35]

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
input_pct = [0, 35]
output_pct = [0, 35]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Throughput and chain latency, from the workload's FIGURE lines
[[goal]]
figure = "bench_line_period_cycles"
max = 4070

[[goal]]
figure = "bench_chain_latency_cycles"
max = 3

# Outline of the compact build: 330.048 x 126.360 um (41,705 um2), the width of release 1.0
[[goal]]
figure = "die_area_um2"
max = 41710

# Power at TT on the workload, SRAMs included, as the low-power build
[[goal]]
figure = "power_mw"
max = 40.0
