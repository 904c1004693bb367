# Release 1.2: REVISION register

# Start from release 1.1's final database, with fill
ECO_BASE         = min_conf
ECO_START_TARGET = final
ECO_START_STAGE  = final

# Sources and the released layout
ECO_PATCHES      = rtl.patch tests.patch
RELEASE_DEF_HASH = e247ad3fa30c0c98
RELEASE          = 1.2

# Metal-only edit from the spares of release 1.1; the routes start from its
# edit stage, and repair may take spare buffers and inverters alone
export ECO_EDIT_SCRIPT = eco/revision/edit.tcl
export ECO_ROUTE_FROM  = eco_edit
export ECO_METAL_ONLY  = 1

# The start is filled already
export FINISH_FROM = eco_repair
export FINISH_FILL = 0

# The chains are release 1.1's, since no flip-flop changes
ECO_CHAIN_FILE = $(BASE_BUILD)/eco_place/chains.txt
