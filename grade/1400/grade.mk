# The 1.4 GHz speed grade, dpd_1400: release 1.3's function laid out anew at a
# 714 ps core clock. Every setting of flow/config.mk holds unless it is set here.

# Sources: release 1.3's patched copy, with the grade's own patches (none)
GRADE_BASE    = frame_ends
GRADE_PATCHES =
RELEASE_LABEL = the 1.4 GHz grade
RELEASE_DEF_HASH = 8a635008daace226

# Core clock period in ps, read by both mode constraints; the crossing bound follows it
export DPD_CORE_PERIOD = 714

# Every pin at release 1.0's recorded position, pixel pins included
export PIN_POSITIONS_LEF = $(CURDIR)/views/dpd/dpd.lef

# The grade's own spare cells, placed by the spare-cell script over its placement
export SPARE_CELLS = 1
