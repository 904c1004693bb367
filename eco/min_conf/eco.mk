# Release 1.1: MIN_CONF

# Start from release 1.0's routed database, before fill
ECO_BASE         =
ECO_START_TARGET = route_detail
ECO_START_STAGE  = route_detail

# Sources and the released layout
ECO_PATCHES      = rtl.patch tests.patch
RELEASE_DEF_HASH = f35af65fd4f09751
RELEASE          = 1.1

# Setup margin of the repair of the patch's own nets: release 1.0 left 118 ps
# at detailed routing, and the patch is to give none of it away
export ECO_SETUP_MARGIN = 120

# Fill the repaired layout, which has none yet
export FINISH_FROM = eco_repair
export FINISH_FILL = 1
