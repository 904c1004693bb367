# The compact build, dpd_compact: the low-power build's function laid out anew
# at 1.1 GHz in a lower outline of the same width. Every setting of
# flow/config.mk holds unless it is set here.

# Sources: release 1.3's patched copy with the low-power build's patches, equal
# file for file to build/dpd_lowpower/src (check-grade-source)
GRADE_BASE       = frame_ends
GRADE_PATCHES    = ../lowpower/sram_gate.patch ../lowpower/register_gates.patch
GRADE_SOURCE_REF = lowpower
RELEASE_LABEL    = the compact build
RELEASE_DEF_HASH = f8e500eb1a7456fe

# Outline: release 1.0's width, 18 x 2.160 um lower, so that the core stays a
# whole number of rows and the SRAM pins stay on M4 tracks
export DIE_HEIGHT = 126.360

# South-edge pins at release 1.0's positions; west and east pins at 8 M4
# tracks, a column below the SRAM halo
export SOUTH_PIN_POSITIONS_LEF = $(CURDIR)/views/dpd/dpd.lef
export EDGE_PIN_PITCH = 0.384

# The build's own spare cells, in four rows of tiles so that a tile's diagonal
# and the legalizer's allowance stay inside the 70 um reach bound
export SPARE_CELLS     = 1
export SPARE_TILE_ROWS = 4

# The low-power build's settings
export SCAN_ORDER_BY_LEAF = 1
export DPD_CELL_WD_HOLD = 1
export SRAM_GATE_CELLS = ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L
export PLACE_DENSITY = 0.60

# The build's own outline and utilization at the floorplan, in place of
# release 1.0's 2:1 at 52%
FLOORPLAN_OUTLINE     = 330.048 126.360
FLOORPLAN_ASPECT      = 2.57 2.65
FLOORPLAN_UTILIZATION = 0.67 0.69

# The build's own abstract rules in place of the compare with release 1.0's
# abstract: the outline, and the west and east pins below the SRAM halo
ABSTRACT_CHECK   = rules
ABSTRACT_OUTLINE = 330.048 126.360
ABSTRACT_HALO_Y  = 40.20
GRADE_EXTRA_CHECKS = check-floorplan-outline-fail

# Continuous integration: the sources shown equal to the low-power build's, whose
# own steps run the bench, coverage, mutants and the unit benches on them, then
# the build's floorplan and scan-stitched placement with their checks and the
# early sign-off
CI_GRADE          = check-grade-source check-grade-source-fail signoff-function scan_stitch check-floorplan \
                    check-floorplan-outline-fail check-abstract-floorplan-fail early-stitched
CI_GRADE_FUNCTION = lock,design

# The build whose global routes the congestion map sets beside this one's
CONGESTION_AGAINST = lowpower
