# The low-power build, dpd_lowpower: release 1.3's function laid out anew at
# 1.1 GHz with its power levers. Every setting of flow/config.mk holds unless it
# is set here.

# Sources: release 1.3's patched copy with the build's own patches
GRADE_BASE    = frame_ends
GRADE_PATCHES = sram_gate.patch register_gates.patch
RELEASE_LABEL = the low-power build
RELEASE_DEF_HASH = 322951c093a7776a

# Every pin at release 1.0's recorded position, pixel pins included
export PIN_POSITIONS_LEF = $(CURDIR)/views/dpd/dpd.lef

# The build's own spare cells, placed by the spare-cell script over its placement
export SPARE_CELLS = 1

# Scan chains ordered by clock-tree leaf after the clock trees
export SCAN_ORDER_BY_LEAF = 1

# Hold on the cell SRAMs' write data checked one cycle early, in both modes
export DPD_CELL_WD_HOLD = 1

# Clock gates of the SRAMs, sized with the SRAM clock chain on the arrival at
# the macro pins
export SRAM_GATE_CELLS = ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L

# A little more room in global placement. At 0.62 a dense cluster of small
# inverters near (279, 122) um left one M3 edge a track over in global routing.
export PLACE_DENSITY = 0.60

# Swell cells until a gcell edge's demand is 95% of its capacity, not 100%. With
# release 1.3's frame queue, densities of 0.58, 0.60 and 0.62 each left one or two
# edges a track over in global routing, by the window sums near (280, 50) um or in
# the line channel near (120, 148) um.
export PLACE_ROUTABILITY_TARGET = 0.95

# Detailed routing starts from the global routes. The sizing stage (make
# power_size ROUTE_DETAIL_FROM=power_size) saved 0.04 mW for 67 ps of setup
# slack, so the build does not take it.

# Planted fault of the sequential equivalence run: the line-SRAM gates enabled by
# the read term alone
SEQ_EQUIV_FAULT = tests/faults/lowpower_gate_read_only.patch

# The merger's state stays in IDLE..FINISH, so the surviving mutant of its
# DIVIDE state is proved equal to the merger
GRADE_EXTRA_CHECKS = merge-state-proof merge-state-proof-fail merge-state-proof-miter-fail

# Continuous integration runs coverage and mutants on the build's patched
# sources too, whose gated SRAM clocks and register gates differ from release
# 1.3's. The compact build's sources are these, so this run stands for both.
CI_GRADE_FUNCTION = lock,design,bench,coverage,mutants
