# Layout settings of dpd

export DESIGN_NAME   = dpd
export DPD_BUILD     = $(CURDIR)/build/dpd
export NUM_CORES     = 8

# Kit
export PLATFORM_DIR  = $(FLOW_HOME)/platforms/asap7
LIB_DIR              = $(PLATFORM_DIR)/lib/NLDM
VT_FLAVOURS          = L SL
vt_tag               = $(patsubst SL,SLVT,$(patsubst R,RVT,$(patsubst L,LVT,$(1))))
corner_libs          = $(foreach v,$(VT_FLAVOURS),\
                         $(foreach g,AO OA SIMPLE,$(LIB_DIR)/asap7sc7p5t_$(g)_$(call vt_tag,$(v))_$(1)_nldm_211120.lib.gz) \
                         $(LIB_DIR)/asap7sc7p5t_INVBUF_$(call vt_tag,$(v))_$(1)_nldm_220122.lib.gz \
                         $(LIB_DIR)/asap7sc7p5t_SEQ_$(call vt_tag,$(v))_$(1)_nldm_220123.lib)

export TECH_LEF      = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEFS       = $(foreach v,$(VT_FLAVOURS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(v)_1x_220121a.lef)
export MACRO_LEFS    = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef
export MACRO_LIBS    = $(LIB_DIR)/fakeram7_256x256.lib
export SLOW_LIBS     = $(call corner_libs,SS)
export FAST_LIBS     = $(call corner_libs,FF)
export TYPICAL_LIBS  = $(call corner_libs,TT)
export RC_SCRIPT     = $(PLATFORM_DIR)/setRC.tcl
export SC_GDS        = $(foreach v,$(VT_FLAVOURS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(v)_220121a.gds)
export KLAYOUT_TECH  = $(PLATFORM_DIR)/KLayout/asap7.lyt

# Cells the steps may not add: the kit's weak sizes, flops without a scan twin,
# and SLVT sequential cells, as in synthesis
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQNx1_* DHLx* DLLx* \
                        DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL
export TIE_LO_CELL   = TIELOx1_ASAP7_75t_L
export TAP_CELL      = TAPCELL_ASAP7_75t_L
export BUFFER_CELL   = BUFx4_ASAP7_75t_L
export STRONG_BUFFER_CELL = BUFx12_ASAP7_75t_L

# Floorplan
# The outline is frozen with the RTL: 52% of the core at the freeze netlist,
# 2:1. The width is 191 steps of 1.728 um, the least common multiple of the
# reserved M7 period (0.192) and the site (0.054); the core is 604 rows.
export DIE_WIDTH        = 330.048
export DIE_HEIGHT       = 165.240
export CORE_MARGIN      = 1.08
export DIE_WIDTH_STEP   = 1.728
export SITE_NAME        = asap7sc7p5t
export SRAM_MASTER      = fakeram7_256x256
export SRAM_PAIRS       = u_lb0:u_lb1 u_lb2:u_lb3 u_lb4:u_lb5 u_cs0:u_cs1
export LINE_CHANNEL     = 12.0
export CELL_CHANNEL     = 24.0
export CHANNEL_SHRINK   = 0.75
export PAIR_GAP         = 2.0
export MACRO_HALO_X     = 1.0
export MACRO_HALO_Y     = 1.08
export TAP_DISTANCE     = 25
export RESERVED_M7_OFFSET = 0.016
export RESERVED_M7_PITCH  = 0.192
# Pixel pins along this share of the south edge, chain and ring pins 12 M4 tracks apart
export PIXEL_PIN_SPAN   = 0.08 0.62
export EDGE_PIN_PITCH   = 0.576
# South-edge pins from another layout's abstract; empty here so that a build
# called from one that sets it does not inherit it
export SOUTH_PIN_POSITIONS_LEF =
# The same for the settings that a release laid out anew or a grade sets for
# itself: every pin from another layout's abstract, the spare cells, the
# placer's routability target and the hold ECO's pins and buffer. make layouts
# and make signoff run with the latest release's settings, whose eco.mk exports
# the first two.
export PIN_POSITIONS_LEF =
export SPARE_CELLS =
export PLACE_ROUTABILITY_TARGET =
export HOLD_ECO_PINS =
export HOLD_ECO_CELL =

# Placement
export PLACE_DENSITY    = 0.62
export PLACE_SEED       = 1
export SCAN_CHAINS      = 8
export SCAN_ENABLE_FANOUT = 32
# Rows of spare-cell tiles, empty for the script's own choice
export SPARE_TILE_ROWS  =
# Stage that detailed routing starts from, and the setup floor in ps at SS
# down to which the sizing stage gives slack to power
export ROUTE_DETAIL_FROM = route_global
export POWER_SETUP_FLOOR = 25

export SETUP_MARGIN     = 10
export HOLD_MARGIN      = 15

# Clock tree
export CTS_BUFFERS      = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CTS_ROOT_BUFFER  = BUFx12_ASAP7_75t_L
export CTS_MAX_SKEW     = 80
export CTS_CLUSTER_SIZE = 24
# A lead of 20 ps saved a third of the hold buffers but took the skew past
# 80 ps after global routing
export SRAM_CLOCK_LEAD  = 0

# Routing
# Slew and load margins of the repair on global routes: extraction read 4% more
# slew than the routes' estimate on one rebuffered net
export SLEW_MARGIN      = 15
export CAP_MARGIN       = 15
export SIGNAL_LAYERS    = M2-M7
export CLOCK_LAYERS     = M4-M7
export LAYER_ADJUSTMENT = 0.25
export FILL_CELLS       = $(foreach v,$(VT_FLAVOURS),$(foreach c,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,$(c)_ASAP7_75t_$(v)))

# Picture
export PICTURE_WIDTH    = 1000
export PICTURE_DENSITY  = 1
export PICTURE_ROUTING  = 0
