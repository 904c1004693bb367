# Release 1.3: frame ends and aborted frames

# Release 1.2's function with three mends of the frame ends, laid out anew from
# synthesis at the base design's settings. Every setting of flow/config.mk holds
# unless it is set here.
ECO_BASE         = revision

# Sources and the released layout
ECO_PATCHES      = rtl.patch tests.patch
RELEASE_DEF_HASH = a45a8667ffd54bc7
RELEASE          = 1.3

# Every pin at release 1.0's recorded position, pixel pins included
export PIN_POSITIONS_LEF = $(CURDIR)/views/dpd/dpd.lef

# The release's own spare cells, placed by the spare-cell script over its placement
export SPARE_CELLS = 1
