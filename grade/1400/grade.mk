# The 1.4 GHz speed grade, dpd_1400: release 1.3's function laid out anew at a
# 714 ps core clock. Every setting of flow/config.mk holds unless it is set here.

# Sources: release 1.3's patched copy, with the grade's own patches (none)
GRADE_BASE    = frame_ends
GRADE_PATCHES =
RELEASE_LABEL = the 1.4 GHz grade
RELEASE_DEF_HASH = 11f67e7426c31623

# Core clock period in ps, read by both mode constraints; the crossing bound follows it
export DPD_CORE_PERIOD = 714

# Every pin at release 1.0's recorded position, pixel pins included
export PIN_POSITIONS_LEF = $(CURDIR)/views/dpd/dpd.lef

# The grade's own spare cells, placed by the spare-cell script over its placement
export SPARE_CELLS = 1

# Hold ECO on the routed layout (flow/hold_eco.tcl), ahead of fill: a BUFx2
# ahead of the first flop of each core_clk scan chain. Sign-off's port budgets
# come from the mean clock arrival on its own extraction. They left the path
# from scan_in[0] 4.4 ps short of hold at FF, which the flow saw met, and with a
# buffer there, the path from scan_in[2] 0.6 ps short. The chains start on the
# pins below, in the layout of this build.
GRADE_FINISH_FROM = hold_eco
export HOLD_ECO_PINS = u_linebuf.win_right\[48\]$$_DFF_P_/SI u_input.in_left\[1\]$$_DFF_P_/SI \
    u_cost_array.lane_gen\[22\].u_lane.right_tap\[2\]$$_DFF_P_/SI u_chain_reset.stage1$$_DFF_P_/SI \
    u_input.in_sof$$_DFF_P_/SI u_chain.fifo_flit\[7\]\[3\]$$_DFFE_PP_/SI u_chain.fifo_flit\[15\]\[1\]$$_DFFE_PP_/SI
export HOLD_ECO_CELL = BUFx2_ASAP7_75t_L
