# Innisfail-DPD build

SHELL := /bin/bash
.DEFAULT_GOAL := place

include flow/config.mk
include tools/pnr.mk

OPENROAD ?= openroad
YOSYS    ?= yosys
PYTHON   ?= python3

# Release to build: the latest unless ECO names the folder of an earlier ECO in
# eco/, or is empty for the base design (release 1.0)
include eco/eco.mk

# Netlist and constraints
SYNTH_NETLIST := build/$(CONFIG)/synth/dpd.v
export NETLIST  = $(CURDIR)/$(SYNTH_NETLIST)
export SDC_FILE = $(CURDIR)/constraints/func.sdc

.PHONY: synth floorplan scan_swap pdn place_global scan_stitch place_detail place \
        cts route_global route_detail route eco_patch eco_edit eco_place eco_route eco_repair \
        finish final frozen-except check-edit-fail picture check-floorplan \
        check-floorplan-fail early pnr-script

# Synthesis
synth: $(if $(PATCHED),eco-source)
	@$(if $(GRADE_SOURCE_REF),$(MAKE) --no-print-directory synth GRADE=$(GRADE_SOURCE_REF) \
	    && mkdir -p build/$(CONFIG)/synth && cp -pr build/dpd_$(GRADE_SOURCE_REF)/synth/. build/$(CONFIG)/synth/ \
	    && echo "synth: $(CONFIG) takes the netlist of dpd_$(GRADE_SOURCE_REF) for the same sources and settings")
	@$(MAKE) --no-print-directory -f tools/tools.mk synth SYNTH_DIR=build/$(CONFIG)/synth RTL_FILES="$(RTL_FILES)"

# Layout stages, each rerun only when the content of its inputs changes
COMMON_VARS        = PLATFORM_DIR VT_FLAVOURS DONT_USE_CELLS NUM_CORES DPD_CORE_PERIOD DPD_CELL_WD_HOLD
floorplan_VARS     = NETLIST DIE_WIDTH DIE_HEIGHT CORE_MARGIN DIE_WIDTH_STEP SITE_NAME \
                     SRAM_MASTER SRAM_PAIRS LINE_CHANNEL CELL_CHANNEL CHANNEL_SHRINK PAIR_GAP \
                     MACRO_HALO_X MACRO_HALO_Y TAP_DISTANCE TAP_CELL \
                     RESERVED_M7_OFFSET RESERVED_M7_PITCH PIXEL_PIN_SPAN EDGE_PIN_PITCH SCAN_CHAINS \
                     PIN_POSITIONS_LEF SOUTH_PIN_POSITIONS_LEF
scan_swap_VARS     = TIE_LO_CELL
pdn_VARS           = RESERVED_M7_OFFSET RESERVED_M7_PITCH
place_global_VARS  = PLACE_DENSITY PLACE_SEED PLACE_ROUTABILITY_TARGET SIGNAL_LAYERS CLOCK_LAYERS LAYER_ADJUSTMENT
scan_stitch_VARS   = SCAN_CHAINS SCAN_ENABLE_FANOUT BUFFER_CELL STRONG_BUFFER_CELL
place_detail_VARS  = SETUP_MARGIN HOLD_MARGIN SIGNAL_LAYERS CLOCK_LAYERS LAYER_ADJUSTMENT SPARE_CELLS SPARE_TILE_ROWS TIE_LO_CELL
cts_VARS           = CTS_BUFFERS CTS_ROOT_BUFFER CTS_MAX_SKEW CTS_CLUSTER_SIZE SRAM_CLOCK_LEAD \
                     SETUP_MARGIN HOLD_MARGIN SIGNAL_LAYERS CLOCK_LAYERS PNR_CTS_OPTIONS SCAN_ORDER_BY_LEAF \
                     SRAM_GATE_CELLS
route_global_VARS  = SIGNAL_LAYERS CLOCK_LAYERS LAYER_ADJUSTMENT SETUP_MARGIN HOLD_MARGIN SLEW_MARGIN CAP_MARGIN
route_detail_VARS  = SIGNAL_LAYERS ROUTE_DETAIL_FROM
hold_eco_VARS      = SIGNAL_LAYERS CLOCK_LAYERS LAYER_ADJUSTMENT HOLD_ECO_PINS HOLD_ECO_CELL
power_size_VARS    = SIGNAL_LAYERS CLOCK_LAYERS LAYER_ADJUSTMENT POWER_SETUP_FLOOR
eco_place_VARS     = ECO_SETUP_MARGIN HOLD_MARGIN SLEW_MARGIN CAP_MARGIN SCAN_CHAINS TIE_LO_CELL
eco_edit_VARS      = ECO_EDIT_SCRIPT
eco_route_VARS     = SIGNAL_LAYERS CLOCK_LAYERS LAYER_ADJUSTMENT ECO_ROUTE_FROM
eco_repair_VARS    = SIGNAL_LAYERS CLOCK_LAYERS LAYER_ADJUSTMENT ECO_METAL_ONLY
finish_VARS        = FINISH_FROM FINISH_FILL FILL_CELLS SC_GDS KLAYOUT_TECH SRAM_MASTER SIGNAL_LAYERS

# A stage's key hashes its script, the shared procedures, its input database
# and its settings; the stages that time hash the constraints too
timed_stages = place_global scan_stitch place_detail cts route_global route_detail hold_eco power_size \
               eco_edit eco_place eco_route eco_repair finish
stage_files  = flow/common.tcl flow/$(1).tcl $(2) $(if $(filter $(1),$(timed_stages)),$(SDC_FILE))
stage_key    = { sha256sum $(call stage_files,$(1),$(2)) | cut -d' ' -f1; \
                 printf '%s\n' $(foreach v,$(COMMON_VARS) $($(1)_VARS),'$(v)=$($(v))'); } \
               | sha256sum | cut -d' ' -f1

# Timer warnings of a constraint that names nothing or does nothing
SDC_FAULTS = WARNING STA-(0363|0473)|not found\.

define run_stage
	@dir=$(DPD_BUILD)/$(1); mkdir -p $$dir; \
	key=$$($(call stage_key,$(1),$(2))); \
	if [ -f $(DPD_BUILD)/$(or $(3),$(1))/$(DESIGN_NAME).odb ] \
	        && [ "$$(cat $$dir/inputs.sha256 2>/dev/null)" = "$$key" ]; then \
	    echo "$(1): inputs unchanged"; \
	else \
	    rm -f $$dir/inputs.sha256; echo "$(1): running, log in $$dir/$(1).log"; start=$$(date +%s); \
	    if ! $(PNR_RUN) flow/$(1).tcl > $$dir/$(1).log 2>&1; then \
	        tail -20 $$dir/$(1).log; echo "$(1): failed"; exit 1; \
	    fi; \
	    if grep -E '$(SDC_FAULTS)' $$dir/$(1).log; then \
	        echo "$(1): a constraint matches nothing"; exit 1; \
	    fi; \
	    echo $$key > $$dir/inputs.sha256; \
	    echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
	fi
endef

stage_db = $(DPD_BUILD)/$(1)/$(DESIGN_NAME).odb

# Base design
ifeq ($(ECO),)

floorplan: synth
	$(call run_stage,floorplan,$(NETLIST) $(PIN_POSITIONS_LEF) $(SOUTH_PIN_POSITIONS_LEF))

scan_swap: floorplan
	$(call run_stage,scan_swap,$(call stage_db,floorplan))

pdn: scan_swap
	$(call run_stage,pdn,$(call stage_db,scan_swap))

place_global: pdn
	$(call run_stage,place_global,$(call stage_db,pdn))

scan_stitch: place_global
	$(call run_stage,scan_stitch,$(call stage_db,place_global))

place_detail: scan_stitch
	$(call run_stage,place_detail,$(call stage_db,scan_stitch) $(if $(filter 1,$(SPARE_CELLS)),flow/spares.tcl))

place: place_detail

cts: place_detail
	$(call run_stage,cts,$(call stage_db,place_detail) $(if $(filter 1,$(SCAN_ORDER_BY_LEAF)),flow/scan_order.tcl $(DPD_BUILD)/scan_stitch/chains.txt))

route_global: cts
	$(call run_stage,route_global,$(call stage_db,cts))

route_detail: $(ROUTE_DETAIL_FROM)
	$(call run_stage,route_detail,$(call stage_db,$(ROUTE_DETAIL_FROM)))

route: route_detail

# Hold ECO on the routed layout: a delay buffer ahead of each load pin that a
# build names in HOLD_ECO_PINS, from sign-off's hold report
hold_eco: route_detail
	$(call run_stage,hold_eco,$(call stage_db,route_detail))

# Power recovery by sizing on the global routes, where a build asks for it
power_size: route_global
	$(call run_stage,power_size,$(call stage_db,route_global))

else

# Functional ECO on the routed database of the release before, with its
# netlist, against the netlist of the patched copy
eco_patch: synth eco-base
	$(call run_stage,eco_patch,$(ECO_START_DB) $(ECO_OLD_NETLIST) $(NETLIST) flow/eco_patch.py)

eco_place: eco_patch
	$(call run_stage,eco_place,$(call stage_db,eco_patch) $(addprefix $(DPD_BUILD)/eco_patch/,new_cells.txt touched_nets.txt) flow/spares.tcl)

# Metal-only ECO on the final database of the release before: spares taken and
# pins rewired by the ECO's edit script, proved against the netlist of the patched copy
eco_edit: synth eco-base
	$(call run_stage,eco_edit,$(ECO_START_DB) $(ECO_OLD_NETLIST) $(NETLIST) $(ECO_EDIT_SCRIPT) \
	    flow/eco_edit.py flow/eco_patch.py)

eco_route: $(ECO_ROUTE_FROM)
	$(call run_stage,eco_route,$(call stage_db,$(ECO_ROUTE_FROM)) $(DPD_BUILD)/$(ECO_ROUTE_FROM)/touched_nets.txt)

eco_repair: eco_route
	$(call run_stage,eco_repair,$(call stage_db,eco_route) $(DPD_BUILD)/eco_route/$(DESIGN_NAME).spef)

# The edit check on two bad inputs, each of which must fail: the edit with the
# 0x07 decode taken from the 0x05 term, and the edit applied a second time
EDIT_DIR      = $(DPD_BUILD)/eco_edit
EDIT_BAD      = $(DPD_BUILD)/check/edit
EDIT_CHECK    = $(PYTHON) flow/eco_edit.py --old $(ECO_OLD_NETLIST) --new $(NETLIST) \
                --locations $(EDIT_DIR)/locations.txt --lef $(SC_LEFS) $(MACRO_LEFS) --lib $(SLOW_LIBS) $(MACRO_LIBS)

check-edit-fail: eco_edit
	mkdir -p $(EDIT_BAD)
	sed -e '/^use_spare spare_nand2_21 /s/B _14158_/B _14155_/' $(ECO_EDIT_SCRIPT) > $(EDIT_BAD)/decode.tcl
	sed -e '/ spare_nand2_21 (/,/;/s/\.B(_14158_)/.B(_14155_)/' $(EDIT_DIR)/edited.v > $(EDIT_BAD)/decode.v
	@if cmp -s $(ECO_EDIT_SCRIPT) $(EDIT_BAD)/decode.tcl || cmp -s $(EDIT_DIR)/edited.v $(EDIT_BAD)/decode.v; then \
	    echo "check-edit-fail: the decode copy is unchanged"; exit 1; fi
	if $(EDIT_CHECK) --script $(EDIT_BAD)/decode.tcl --start $(EDIT_DIR)/start.v --edited $(EDIT_BAD)/decode.v \
	        --report $(EDIT_BAD)/decode.rpt > $(EDIT_BAD)/decode.log 2>&1; then \
	    cat $(EDIT_BAD)/decode.log; echo "check-edit-fail: the wrong decode passed"; exit 1; fi
	grep 'eco-edit: FAILED' $(EDIT_BAD)/decode.log
	if $(EDIT_CHECK) --script $(ECO_EDIT_SCRIPT) --start $(EDIT_DIR)/edited.v --edited $(EDIT_DIR)/edited.v \
	        --report $(EDIT_BAD)/twice.rpt > $(EDIT_BAD)/twice.log 2>&1; then \
	    cat $(EDIT_BAD)/twice.log; echo "check-edit-fail: the edit applied twice passed"; exit 1; fi
	grep 'eco-edit: FAILED.*so the spare is in use' $(EDIT_BAD)/twice.log
	@echo "check-edit-fail: both bad inputs failed"

# Print the [frozen] except list of the ECO's configuration from the patch report:
# the new registers, the spares and the removed gates
frozen-except: eco_patch
	@awk '/^Registers added/ { part = "register" } /^Gates added/ { part = "" } \
	     /^Cells removed/ { part = "removed" } /^$$/ { if (part == "removed") part = "" } \
	     part == "register" && /^  / { name = $$1; sub(/\[.*/, "*", name); \
	         if (!(name in seen)) names[part] = names[part] sprintf("    \"%s\",\n", name); seen[name] = 1 } \
	     part == "removed" && /^  / { names[part] = names[part] sprintf("    \"%s\",\n", $$1) } \
	     END { printf "except = [\n    \"spare_*\",\n%s%s]\n", names["register"], names["removed"] }' \
	    $(DPD_BUILD)/eco_patch/patch.rpt

# The base design's own stages and checks, whichever release is chosen
BASE_TARGETS = floorplan scan_swap pdn place_global scan_stitch place_detail place cts route_global \
               route_detail route power_size picture check-floorplan check-floorplan-fail early equiv-stitched \
               early-stitched channel-report

$(BASE_TARGETS):
	@$(MAKE) --no-print-directory $@ ECO=

endif

finish: $(FINISH_FROM)
	$(call run_stage,finish,$(call stage_db,$(FINISH_FROM)),final)

# Extract the routed layout for the own checks and the hand-off with the
# extractor and via resistances that sign-off uses. The router's extractor gave
# 8.7% more wire capacitance, and timing on it missed sign-off's by 5 ps.
extract: finish
	@dir=$(DPD_BUILD)/extract; mkdir -p $$dir; \
	key=$$(sha256sum flow/extract.tcl $(DPD_BUILD)/final/$(DESIGN_NAME).def $(RC_SCRIPT) \
	    $(PLATFORM_DIR)/rcx_patterns.rules | cut -d' ' -f1 | sha256sum | cut -d' ' -f1); \
	if [ -f $(DPD_BUILD)/final/$(DESIGN_NAME).spef ] && [ "$$(cat $$dir/inputs.sha256 2>/dev/null)" = "$$key" ]; then \
	    echo "extract: inputs unchanged"; \
	else \
	    rm -f $$dir/inputs.sha256 $(DPD_BUILD)/final/$(DESIGN_NAME).spef; echo "extract: running, log in $$dir/extract.log"; \
	    if ! taskset -c $(PNR_CPUS) $(OPENROAD) -no_init -threads 4 -exit flow/extract.tcl > $$dir/extract.log 2>&1; then \
	        tail -20 $$dir/extract.log; echo "extract: failed"; exit 1; \
	    fi; \
	    echo $$key > $$dir/inputs.sha256; echo "extract: done"; \
	fi

final: extract

ifeq ($(ECO),)

# Picture of the placed layout
PLACED_DEF = $(DPD_BUILD)/place_detail/$(DESIGN_NAME).def
PICTURE    = $(DPD_BUILD)/place_detail/$(DESIGN_NAME).png

picture: place
	mkdir -p $(DPD_BUILD)/picture
	cd $(DPD_BUILD)/picture && QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PLACED_DEF) PICTURE_FILE=$(PICTURE) \
	    taskset -c $(PNR_CPUS) $(OPENROAD) -no_init -exit $(CURDIR)/flow/picture.tcl > picture.log 2>&1 \
	    || { tail -20 picture.log; exit 1; }
	@echo "picture: $(PICTURE)"

endif

# Picture of the routed layout for the README, cells and signal wires without the density map
ROUTED_PICTURE = doc/layout.png

picture-routed:
	mkdir -p $(DPD_BUILD)/picture
	cd $(DPD_BUILD)/picture && QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(DPD_BUILD)/final/$(DESIGN_NAME).def \
	    PICTURE_FILE=$(CURDIR)/$(ROUTED_PICTURE) PICTURE_DENSITY=0 PICTURE_ROUTING=1 PICTURE_WIDTH=700 \
	    taskset -c $(PNR_CPUS) $(OPENROAD) -no_init -exit $(CURDIR)/flow/picture.tcl > picture.log 2>&1 \
	    || { tail -20 picture.log; exit 1; }
	@echo "picture: $(ROUTED_PICTURE)"

ifeq ($(ECO),)

# Limits of the floorplan check that a build of another outline sets: the die
# in um (FLOORPLAN_OUTLINE), and the bands of width over height (FLOORPLAN_ASPECT)
# and of utilization at the floorplan as fractions (FLOORPLAN_UTILIZATION).
# Release 1.0's, in the script, hold for each one that a build leaves unset.
FLOORPLAN_LIMITS = $(strip $(if $(FLOORPLAN_OUTLINE),--outline $(FLOORPLAN_OUTLINE)) \
                   $(if $(FLOORPLAN_ASPECT),--aspect $(FLOORPLAN_ASPECT)) \
                   $(if $(FLOORPLAN_UTILIZATION),--utilization $(FLOORPLAN_UTILIZATION)))

# Floorplan and scan targets held against the placed layout
check-floorplan: place
	$(PYTHON) scripts/check_floorplan.py --floorplan $(DPD_BUILD)/floorplan/$(DESIGN_NAME).def \
	    --placed $(PLACED_DEF) --lef $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) $(FLOORPLAN_LIMITS)

endif

# The same check on the routed layout of a release, against the base design's floorplan
check-floorplan-final: final
	$(PYTHON) scripts/check_floorplan.py --floorplan $(CURDIR)/build/dpd/floorplan/$(DESIGN_NAME).def \
	    --placed $(DPD_BUILD)/final/$(DESIGN_NAME).def --lef $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS)

ifeq ($(ECO),)

# The same check on a copy of the placed layout with chain_out_flit[5] one M4 track up; it must fail
MOVED_PIN_DEF = $(DPD_BUILD)/check/moved_pin.def

check-floorplan-fail: place
	mkdir -p $(DPD_BUILD)/check
	awk '/^    - chain_out_flit\[5\] / { moved = 1 } \
	     moved && /FIXED/ { $$5 = $$5 + 48; moved = 0 } { print }' $(PLACED_DEF) > $(MOVED_PIN_DEF)
	if $(PYTHON) scripts/check_floorplan.py --floorplan $(DPD_BUILD)/floorplan/$(DESIGN_NAME).def \
	    --placed $(MOVED_PIN_DEF) --lef $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) $(FLOORPLAN_LIMITS) > $(DPD_BUILD)/check/moved_pin.log; then \
	    cat $(DPD_BUILD)/check/moved_pin.log; echo "check-floorplan-fail: the moved pin was not found"; exit 1; \
	fi
	grep '^FAIL' $(DPD_BUILD)/check/moved_pin.log
	grep -q '^FAIL east pins opposite west pins' $(DPD_BUILD)/check/moved_pin.log

# The same check with the build's own limits on a placed layout of release
# 1.0's outline, release 1.0's own by default; it must fail on the outline.
# It builds nothing, so that layout must exist.
OUTLINE_FAIL_BUILD ?= $(CURDIR)/build/dpd
OUTLINE_FAIL_LOG    = $(DPD_BUILD)/check/release_outline.log

.PHONY: check-floorplan-outline-fail

check-floorplan-outline-fail:
	@[ -n "$(FLOORPLAN_OUTLINE)" ] || { echo "check-floorplan-outline-fail: the build sets no FLOORPLAN_OUTLINE"; exit 1; }
	@for stage in floorplan place_detail; do [ -s $(OUTLINE_FAIL_BUILD)/$$stage/$(DESIGN_NAME).def ] \
	    || { echo "check-floorplan-outline-fail: no $(OUTLINE_FAIL_BUILD)/$$stage/$(DESIGN_NAME).def"; exit 1; }; done
	@mkdir -p $(dir $(OUTLINE_FAIL_LOG))
	if $(PYTHON) scripts/check_floorplan.py --floorplan $(OUTLINE_FAIL_BUILD)/floorplan/$(DESIGN_NAME).def \
	    --placed $(OUTLINE_FAIL_BUILD)/place_detail/$(DESIGN_NAME).def --lef $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) \
	    $(FLOORPLAN_LIMITS) > $(OUTLINE_FAIL_LOG); then \
	    cat $(OUTLINE_FAIL_LOG); echo "check-floorplan-outline-fail: release 1.0's outline passed"; exit 1; \
	fi
	grep -E '^(INFO limits|FAIL)' $(OUTLINE_FAIL_LOG)
	@grep -q '^FAIL outline: ' $(OUTLINE_FAIL_LOG) && grep -q '^FAIL frozen outline at floorplan: ' $(OUTLINE_FAIL_LOG) \
	    && grep -q '^FAIL frozen outline at placed: ' $(OUTLINE_FAIL_LOG) \
	    || { echo "check-floorplan-outline-fail: the layout failed, but not on the outline"; exit 1; }
	@echo "check-floorplan-outline-fail: release 1.0's outline failed $(CONFIG)'s limits"

# Constraints and taps on the placed layout
early: place
	taskset -c $(PNR_CPUS) signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) --early $(PLACED_DEF) \
	    --out build/signoff/$(CONFIG).early-place

endif

# Run a script of your own with the flow's settings, e.g. make pnr-script SCRIPT=my.tcl
pnr-script:
	$(PNR_RUN) $(SCRIPT)

# Simulation
include tools/sim.mk
include tools/mutants.mk
MUTANT_ROOT := $(SOURCE_DIR)
MUTANT_DIR  := $(DPD_BUILD)/mutant-proofs
mutant-proofs: $(if $(PATCHED),eco-source)
RTL_FILES = $(shell $(PYTHON) -c 'import json; print(*json.load(open("$(DESIGN_JSON)"))["files"])')
XRESET_DIR := $(DPD_BUILD)/xreset

.PHONY: model units bench xreset scan cases

# The model, cases and benches of a later release run in its patched copy
model: $(if $(PATCHED),eco-source)
	cd $(SOURCE_DIR) && $(PYTHON) model/test_model.py

cases: $(if $(PATCHED),eco-source)
	cd $(SOURCE_DIR) && $(PYTHON) tests/cases/gen_cases.py

units: $(if $(PATCHED),eco-source)
	@for test in $(SOURCE_DIR)/tests/unit/run_*.sh; do echo "== $$test"; bash $$test || exit 1; done

bench: $(if $(PATCHED),eco-source)
	bash $(SOURCE_DIR)/tests/run_bench.sh

xreset: $(if $(PATCHED),eco-source)
	$(XRESET_RECIPE)

# Scan chains as the base flow stitched them, as the clock-tree stage ordered
# them by leaf, or as an ECO's placement joined its flops
SCAN_CHAIN_FILE = $(if $(ECO),$(ECO_CHAIN_FILE),$(DPD_BUILD)/$(if $(filter 1,$(SCAN_ORDER_BY_LEAF)),cts,scan_stitch)/chains.txt)

scan: final
	SCAN_BUILD=build/$(CONFIG)/scan bash tests/scan/run_scan.sh $(DPD_BUILD)/final/$(DESIGN_NAME).def $(SCAN_CHAIN_FILE)

# Reach of the spare cells over the logic of the routed layout
SPARES_DEF ?= $(DPD_BUILD)/final/$(DESIGN_NAME).def

check-spares:
	$(PYTHON) scripts/check_spares.py --def $(SPARES_DEF) --lef $(SC_LEFS) $(MACRO_LEFS)

# The same check on a copy of the layout with every XOR2 spare east of x = 100 um moved
# to the west edge; it must fail
check-spares-fail:
	mkdir -p $(DPD_BUILD)/check
	awk '$$1 == "-" && $$2 ~ /^spare_xor2_/ && $$5 == "PLACED" && $$7 > 100000 { $$7 = 1000 } { print }' \
	    $(SPARES_DEF) > $(DPD_BUILD)/check/spares_moved.def
	if $(MAKE) --no-print-directory check-spares SPARES_DEF=$(DPD_BUILD)/check/spares_moved.def \
	        > $(DPD_BUILD)/check/spares_moved.log 2>&1; then \
	    cat $(DPD_BUILD)/check/spares_moved.log; echo "check-spares-fail: the moved spares were not found"; exit 1; fi
	grep 'check-spares: FAILED xor2' $(DPD_BUILD)/check/spares_moved.log

# The same check on a copy of the layout in which the spares of clusters 10 and up
# are in use, their tie nets renamed; it must fail, since only unused spares count
check-spares-used-fail:
	mkdir -p $(DPD_BUILD)/check
	awk '$$1 == "-" && $$2 ~ /^spare_tie_net_[0-9]+$$/ && substr($$2, 15) + 0 >= 10 { sub(/spare_tie_net_/, "spare_used_net_") } \
	     { print }' $(SPARES_DEF) > $(DPD_BUILD)/check/spares_used.def
	if $(MAKE) --no-print-directory check-spares SPARES_DEF=$(DPD_BUILD)/check/spares_used.def \
	        > $(DPD_BUILD)/check/spares_used.log 2>&1; then \
	    cat $(DPD_BUILD)/check/spares_used.log; echo "check-spares-used-fail: the spares in use were counted"; exit 1; fi
	grep 'spares in use, not counted\|check-spares: FAILED' $(DPD_BUILD)/check/spares_used.log

# Equivalence of the routed netlist with the RTL
EQUIV_ARGS = SYNTH_DIR=build/$(CONFIG)/synth RTL_FILES="$(RTL_FILES)"

equiv-final: final
	@$(MAKE) --no-print-directory -f tools/tools.mk equiv-placed $(EQUIV_ARGS) PLACED_NETLIST=$(DPD_BUILD)/final/$(DESIGN_NAME).v

ifeq ($(ECO),)

# Equivalence of the stitched netlist after global placement with the RTL
equiv-stitched: scan_stitch
	@$(MAKE) --no-print-directory -f tools/tools.mk equiv-placed $(EQUIV_ARGS) \
	    PLACED_NETLIST=$(DPD_BUILD)/scan_stitch/$(DESIGN_NAME).v

# Constraints and taps on the stitched layout after global placement
early-stitched: scan_stitch
	taskset -c $(PNR_CPUS) signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) \
	    --early $(DPD_BUILD)/scan_stitch/$(DESIGN_NAME).def --out build/signoff/$(CONFIG).early-stitch

endif

# Sign-off
.PHONY: signoff signoff-release signoff-function signoff-ir ci layouts equiv-stitched early-stitched channel-report congestion-map drc-compare

SIGNOFF_JOBS ?= $(NUM_CORES)
SIGNOFF_CPUS ?= 0-14
SIGNOFF_OUT   = build/signoff/$(CONFIG)

FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

signoff-function: $(if $(PATCHED),eco-source)
	signoff run $(SIGNOFF_CONFIG) --only $(FUNCTION_CHECKS) -j $(SIGNOFF_JOBS) \
	    --out build/signoff/$(CONFIG).function

# The drop limit holds at SS and FF as well as at the typical corner of the whole run
signoff-ir: final
	for corner in SS FF; do \
	    taskset -c $(SIGNOFF_CPUS) signoff run $(SIGNOFF_CONFIG) --only power,ir -D power_corner=$$corner \
	        -j $(SIGNOFF_JOBS) --out build/signoff/$(CONFIG).ir-$$corner || exit 1; \
	done

# Own checks of what the command does not measure, on the layout of one release
BASE_CHECKS    = check-floorplan check-abstract
ECO_CHECKS     = check-floorplan-final check-spares check-spares-fail check-spares-used-fail check-abstract check-abstract-fail equiv-final \
                 $(if $(filter 1,$(ECO_METAL_ONLY)),check-edit-fail)
GRADE_SOURCE_CHECKS = $(if $(and $(GRADE_PATCHES),$(if $(GRADE_SOURCE_REF),,patched)),seq-equiv seq-equiv-fail,check-grade-source check-grade-source-fail)
GRADE_CHECKS   = $(GRADE_SOURCE_CHECKS) check-floorplan check-abstract-floorplan check-spares check-spares-fail \
                 check-spares-used-fail check-abstract check-abstract-fail equiv-final $(GRADE_EXTRA_CHECKS)
NEW_LAYOUT_CHECKS = check-floorplan check-abstract-floorplan check-spares check-spares-fail check-spares-used-fail \
                 check-abstract check-abstract-fail equiv-final
RELEASE_CHECKS = final check-layout-hash views xreset scan clock-report scan-enable-report check-vt \
                 $(if $(ECO),$(ECO_CHECKS),$(if $(GRADE),$(GRADE_CHECKS),$(if $(RELEASE_ECO),$(NEW_LAYOUT_CHECKS),$(BASE_CHECKS)))) \
                 check-views two-copies signoff-ir

# The whole sign-off of one release, after its own checks. SIGNOFF_ARGS passes
# --record or --release.
SIGNOFF_ARGS ?=

signoff-release: $(RELEASE_CHECKS)
	set -o pipefail; taskset -c $(SIGNOFF_CPUS) signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT) \
	    $(SIGNOFF_ARGS) | tee $(SIGNOFF_OUT).verdict.log
	$(MAKE) --no-print-directory check-handoff-sdc

# The layouts of release 1.0 (the base flow), of the releases laid out anew and
# of the grades. Releases 1.1 and 1.2 are ECOs on the layout before them, and no
# later layout needs their scripts (flow/eco_*, eco/*/edit.tcl): they stay
# buildable with make layout-1.1 and layout-1.2 and signed off with make
# signoff-of-min_conf and signoff-of-revision, outside make layouts, make
# signoff and CI.
LAYOUT_ECOS = $(filter $(NEW_LAYOUT_ECOS),$(ECOS))

layouts:
	@for eco in '' $(LAYOUT_ECOS); do $(MAKE) --no-print-directory final ECO=$$eco GRADE= || exit 1; done
	@for grade in $(GRADES); do $(MAKE) --no-print-directory final GRADE=$$grade || exit 1; done

# One release's layout by its number, e.g. make layout-1.0
layout-%:
	@$(if $(filter $*,$(RELEASES)),,echo "layout-$*: no release $* of $(RELEASES)"; exit 1;) \
	$(MAKE) --no-print-directory final ECO=$(ECO_OF_$*) GRADE=

# The layouts of make layouts signed off: the layouts one after another, then
# the sign-offs side by side, each on cores of its own and with its log in
# build/signoff. Each whole run takes two jobs: with as many jobs as cores, 15
# in all, the six runs of rel7 held 30 to 40 GB of the 47 GB for a quarter of an
# hour, and six at two jobs held 39 GB at most (rel8). So six run at a time.
# The low-power build, whose own checks hold more, takes four cores. The CPUS_
# of the ECO releases serve make signoff-of-min_conf and signoff-of-revision.
SIGNOFF_PARALLEL ?= 6
RELEASE_NAMES   = base $(LAYOUT_ECOS) $(GRADES)
CPUS_base       = 0-1
CPUS_min_conf   = 2-4
CPUS_revision   = 5-7
CPUS_frame_ends = 2-4
CPUS_1400       = 5-7
CPUS_lowpower   = 8-11
CPUS_compact    = 12-14
SIGNOFF_RELEASE_JOBS = 2
release_args    = $(if $(filter base,$(1)),ECO= GRADE=,$(if $(filter $(1),$(GRADES)),GRADE=$(1),ECO=$(1) GRADE=))
release_config  = $(if $(filter base,$(1)),dpd,dpd_$(1))

signoff: layouts
	@mkdir -p build/signoff
	@$(MAKE) --no-print-directory -j $(SIGNOFF_PARALLEL) $(addprefix signoff-of-,$(RELEASE_NAMES))

signoff-of-%:
	@log=build/signoff/release-$*.log; cpus=$(CPUS_$*); echo "signoff: $* on cores $$cpus, log in $$log"; \
	if ! $(MAKE) --no-print-directory signoff-release $(call release_args,$*) SIGNOFF_CPUS=$$cpus \
	        PNR_CPUS=$$cpus VIEWS_CPUS=$$cpus SYNTH_CPUS=$$cpus HANDOFF_CPUS=$$cpus \
	        SIGNOFF_JOBS=$(SIGNOFF_RELEASE_JOBS) > $$log 2>&1; then \
	    tail -40 $$log; echo "signoff: $* FAILED"; exit 1; fi; \
	{ grep -E 'check-layout-hash:|check-abstract:' $$log; \
	  grep -E '^(PASS|FAIL|ERROR|SIGNOFF|figures:)' build/signoff/$(call release_config,$*).verdict.log; \
	  grep -E '^check-handoff-sdc: passed' $$log; } | sed "s/^/$*: /"

# What continuous integration runs: the function of every release (coverage and
# mutants only for the latest, since the earlier releases' sources are frozen),
# then on release 1.3's sources the failing copies of the input and ring unit
# benches, the ring's coverage and the floor proof with its failing copies, then
# the base design's flow through global placement with its early checks, then
# each build's synthesis and placement with its abstract and early checks. The
# grade's sources are release 1.3's, file for file (check-grade-source), so
# 1.3's model, unit benches, coverage, mutants and reset run cover the grade
# too; its own function run takes the lock, design and bench checks, whose bench
# runs at the grade's period. The low-power build's sources are patched, so its
# bench, coverage and mutants, the merger and finalizer unit benches, the floor
# proof and the gated finalizer's survivor miter run on them here
# (CI_GRADE_FUNCTION in grade/lowpower/grade.mk); its equivalence proof takes
# about seven minutes and runs in make signoff, with its reset run and scan
# shift. The compact build has the low-power build's sources and netlist
# (check-grade-source), so those runs stand for it, and it adds its floorplan,
# abstract and placement checks (grade/compact/grade.mk).
CI_FUNCTION       = model units input-four-state signoff-function xreset
CI_EARLIER_FUNCTION = lock,design,bench
CI_LATEST         = units-fail ring-coverage floor-held-proof floor-held-proof-fail
CI_FLOW           = scan_stitch equiv-stitched early-stitched place check-floorplan check-floorplan-fail
CI_GRADE_PROOF    = floor-held-proof side-capture-gated-proof side-capture-gated-proof-fail
CI_GRADE          ?= $(if $(GRADE_PATCHES),units-patched units-patched-fail $(CI_GRADE_PROOF),$(GRADE_SOURCE_CHECKS)) signoff-function scan_stitch check-abstract-floorplan early-stitched
CI_GRADE_FUNCTION ?= lock,design,bench

ci-grade:
	@$(MAKE) --no-print-directory $(CI_GRADE) FUNCTION_CHECKS=$(CI_GRADE_FUNCTION)
	@echo "ci-grade: $(words $(CI_GRADE)) steps of $(CONFIG) passed"

ci:
	@for eco in '' $(filter-out $(LATEST_ECO),$(ECOS)); do \
	    $(MAKE) --no-print-directory $(CI_FUNCTION) ECO=$$eco GRADE= FUNCTION_CHECKS=$(CI_EARLIER_FUNCTION) || exit 1; done
	@$(MAKE) --no-print-directory $(CI_FUNCTION) ECO=$(LATEST_ECO) GRADE=
	@$(MAKE) --no-print-directory $(CI_LATEST) ECO=$(LATEST_ECO) GRADE=
	@$(MAKE) --no-print-directory $(CI_FLOW) ECO= GRADE=
	@for grade in $(GRADES); do $(MAKE) --no-print-directory ci-grade GRADE=$$grade || exit 1; done
	@echo "ci: $(words $(CI_FUNCTION)) steps for each of $(words $(RELEASES)) releases, $(words $(CI_LATEST)) steps on the latest, $(words $(CI_FLOW)) flow steps" \
	    "and the steps of the builds $(GRADES) passed"

# Design rule markers of release 1.1's sign-off run against release 1.0's, and of
# 1.2's against 1.1's, each traced to the area that its ECO changed
drc-compare:
	$(PYTHON) scripts/drc_compare.py
	$(PYTHON) scripts/drc_compare.py --old-name 1.1 --new-name 1.2 \
	    --old-drc build/signoff/dpd_min_conf/drc --old-report build/signoff/dpd_min_conf/report.json \
	    --new-drc build/signoff/dpd_revision/drc --new-report build/signoff/dpd_revision/report.json \
	    --old-def build/dpd_min_conf/final/dpd.def --new-def build/dpd_revision/final/dpd.def \
	    --touched-nets build/dpd_revision/eco_edit/touched_nets.txt \
	    --changed-cells $$(sed -n 's/^use_spare \([^ ]*\) .*/\1/p' eco/revision/edit.tcl)

# Timing of one stage's layout at SS (STAGE, the routed layout by default):
# setup WNS and TNS, hold, cells, SLVT share and the worst setup path into
# each unit. The routed layouts are timed on their extraction, the others on
# the placement estimate.
STAGE       ?= final
TABLE_STAGES = place_global place_detail cts route_global $(filter power_size,$(ROUTE_DETAIL_FROM)) route_detail final
STAGE_SPEF  ?= $(if $(filter final,$(STAGE)),$(DPD_BUILD)/final/$(DESIGN_NAME).spef,$(if $(filter route_detail,$(STAGE)),$(DPD_BUILD)/route_detail/$(DESIGN_NAME).spef))
STAGE_LOG   ?= $(DPD_BUILD)/report/stage_paths_$(STAGE).log

STAGE_DB    ?= $(DPD_BUILD)/$(STAGE)/$(DESIGN_NAME).odb

stage-paths: $(if $(filter final,$(STAGE)),$(if $(filter $(DPD_BUILD)/%,$(STAGE_DB)),final))
	@mkdir -p $(DPD_BUILD)/report
	@[ -s $(STAGE_DB) ] || { echo "stage-paths: no database $(STAGE_DB)"; exit 1; }
	@STAGE=$(STAGE) STAGE_DB=$(STAGE_DB) STAGE_SPEF=$(STAGE_SPEF) \
	    $(PNR_RUN) scripts/stage_paths.tcl > $(STAGE_LOG) 2>&1 || { tail -20 $(STAGE_LOG); exit 1; }
	@grep -q '^figures ' $(STAGE_LOG) && grep -q '^u_cdc ' $(STAGE_LOG) \
	    || { tail -20 $(STAGE_LOG); echo "stage-paths: $(STAGE) gave no figures"; exit 1; }
	@grep -E '^(stage|figures) ' $(STAGE_LOG); sed -n '/^unit /,/^to ring_out/p' $(STAGE_LOG)

# Power at TT on the workload of the routed layout, by the sign-off command's
# power check alone; its activity also feeds the stage estimates below
signoff-power: final
	taskset -c $(SIGNOFF_CPUS) signoff run $(SIGNOFF_CONFIG) --only power -j $(SIGNOFF_JOBS) --out build/signoff/$(CONFIG).power

# The power run taken apart by group, unit, cell kind and SRAM
POWER_RUN ?= build/signoff/$(CONFIG).power

power-breakdown:
	@mkdir -p $(DPD_BUILD)/report
	$(PYTHON) scripts/power_breakdown.py --run $(POWER_RUN) --netlist $(DPD_BUILD)/final/$(DESIGN_NAME).v \
	    --label "$(RELEASE_LABEL)" --out $(DPD_BUILD)/report/power_breakdown.rst

# The breakdown on a copy of the power run whose group lines are gone, which must fail
POWER_RUN_BAD = $(DPD_BUILD)/check/power-run

power-breakdown-fail:
	@rm -rf $(POWER_RUN_BAD); mkdir -p $(POWER_RUN_BAD)/power
	@for item in $(abspath $(POWER_RUN))/*; do [ "$$(basename $$item)" = power ] || ln -s $$item $(POWER_RUN_BAD)/; done
	@for item in $(abspath $(POWER_RUN))/power/*; do ln -s $$item $(POWER_RUN_BAD)/power/; done
	@rm $(POWER_RUN_BAD)/power/clocks.log; grep -v GROUP $(POWER_RUN)/power/clocks.log > $(POWER_RUN_BAD)/power/clocks.log
	@if $(PYTHON) scripts/power_breakdown.py --run $(POWER_RUN_BAD) --netlist $(DPD_BUILD)/final/$(DESIGN_NAME).v \
	        --label bad --out $(POWER_RUN_BAD).rst > $(POWER_RUN_BAD).log 2>&1; then \
	    echo "power-breakdown-fail: the run without groups passed"; exit 1; fi
	@grep 'so the groups are unknown' $(POWER_RUN_BAD).log
	@echo "power-breakdown-fail: the run without groups failed"

# Power estimate of one stage at TT, with the workload's activity of a routed
# netlist of the same synthesis (STAGE_ACTIVITY) and the stage's own parasitics
STAGE_ACTIVITY   ?= build/signoff/$(CONFIG).power/activity/activity.tcl
STAGE_POWER_LOG  ?= $(DPD_BUILD)/report/stage_power_$(STAGE).log
SRAM_FIXED_MW     = $(shell sed -n 's/^macro_mw\.$(SRAM_MASTER) *= *//p' signoff/dpd.limits.toml)

stage-power:
	@mkdir -p $(DPD_BUILD)/report
	@[ -s $(STAGE_DB) ] || { echo "stage-power: no database $(STAGE_DB)"; exit 1; }
	@[ -s $(STAGE_ACTIVITY) ] || { echo "stage-power: no activity $(STAGE_ACTIVITY); run make signoff-power first"; exit 1; }
	@[ -n "$(SRAM_FIXED_MW)" ] || { echo "stage-power: no SRAM power in signoff/dpd.limits.toml"; exit 1; }
	@STAGE=$(STAGE) STAGE_DB=$(STAGE_DB) STAGE_SPEF=$(STAGE_SPEF) STAGE_ACTIVITY=$(abspath $(STAGE_ACTIVITY)) \
	    SRAM_FIXED_MW=$(SRAM_FIXED_MW) $(PNR_RUN) scripts/stage_power.tcl > $(STAGE_POWER_LOG) 2>&1 || { tail -20 $(STAGE_POWER_LOG); exit 1; }
	@grep -q '^figures ' $(STAGE_POWER_LOG) || { tail -20 $(STAGE_POWER_LOG); echo "stage-power: $(STAGE) gave no figures"; exit 1; }
	@grep -E '^(power|figures) ' $(STAGE_POWER_LOG)

# The bar of a grade: the routed layout of the release whose function it takes,
# as that release built it, timed once with the grade's constraints
ifneq ($(GRADE),)
grade-bar:
	@[ -s build/dpd_$(GRADE_BASE)/final/$(DESIGN_NAME).spef ] \
	    || { echo "grade-bar: build release $(GRADE_BASE)'s layout first (make final ECO=$(GRADE_BASE))"; exit 1; }
	@$(MAKE) --no-print-directory stage-paths STAGE=final STAGE_LOG=$(DPD_BUILD)/report/grade_bar.log \
	    STAGE_DB=build/dpd_$(GRADE_BASE)/final/$(DESIGN_NAME).odb STAGE_SPEF=build/dpd_$(GRADE_BASE)/final/$(DESIGN_NAME).spef
endif

# The same for every stage from global placement to the routed layout
stage-table: final
	@for stage in $(TABLE_STAGES); do $(MAKE) --no-print-directory stage-paths STAGE=$$stage || exit 1; done \
	    > $(DPD_BUILD)/report/stage_table.log
	@grep -E '^(stage|figures) ' $(DPD_BUILD)/report/stage_table.log

# The power estimate of each stage
stage-power-table: final
	@for stage in $(TABLE_STAGES); do $(MAKE) --no-print-directory stage-power STAGE=$$stage || exit 1; done \
	    > $(DPD_BUILD)/report/stage_power_table.log
	@grep -E '^(power|figures) ' $(DPD_BUILD)/report/stage_power_table.log

ifeq ($(ECO),)

# Global-route usage of the logic strip by gcell, against the build named by
# CONGESTION_AGAINST, with a picture of both (runs/compact-congestion.png)
CONGESTION_DIR     = $(DPD_BUILD)/report/congestion
CONGESTION_PICTURE ?= $(DPD_BUILD)/report/congestion.png

congestion-map: route_global
	@[ -n "$(CONGESTION_AGAINST)" ] || { echo "congestion-map: no CONGESTION_AGAINST build"; exit 1; }
	@$(MAKE) --no-print-directory route_global GRADE=$(CONGESTION_AGAINST)
	@mkdir -p $(CONGESTION_DIR)
	@for grade in $(CONGESTION_AGAINST) $(GRADE); do \
	    $(MAKE) --no-print-directory pnr-script SCRIPT=scripts/write_guides.tcl GRADE=$$grade \
	        GUIDE_FILE=$(CONGESTION_DIR)/$$grade.guides > $(CONGESTION_DIR)/$$grade.log 2>&1 \
	        || { tail -5 $(CONGESTION_DIR)/$$grade.log; echo "congestion-map: no guides of $$grade"; exit 1; }; \
	done
	$(PYTHON) scripts/congestion_map.py --adjustment $(LAYER_ADJUSTMENT) --sram $(SRAM_MASTER) --halo $(MACRO_HALO_Y) \
	    --picture $(CONGESTION_PICTURE) \
	    --build $(CONGESTION_AGAINST) $(CONGESTION_DIR)/$(CONGESTION_AGAINST).guides build/dpd_$(CONGESTION_AGAINST)/route_global/$(DESIGN_NAME).def \
	    --build $(GRADE) $(CONGESTION_DIR)/$(GRADE).guides $(DPD_BUILD)/route_global/$(DESIGN_NAME).def

# Cell density and global-route congestion in each SRAM channel
channel-report: route_global
	$(PYTHON) scripts/channel_report.py --def $(PLACED_DEF) --lef $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) \
	    --congestion $(DPD_BUILD)/route_global/congestion.rpt

endif

# Clock insertion delay and skew of the routed layout, one timer session a corner
CLOCK_CORNERS = SS TT FF
CLOCK_DEF    ?= $(DPD_BUILD)/final/$(DESIGN_NAME).def
CLOCK_SPEF   ?= $(DPD_BUILD)/final/$(DESIGN_NAME).spef
CLOCK_LOGS   ?= $(DPD_BUILD)/report
# Every Liberty file of the kit warns of timing groups on output ports (STA-1212).
# Any other warning means that the layout, parasitics or constraints were not read cleanly.
CLOCK_FAULTS  = \[(WARNING|ERROR) [A-Z]+-[0-9]+\]
clock_corner  = log=$(CLOCK_LOGS)/clock_report_$(1).log; echo "clock-report: $(1), log in $$log"; \
                CLOCK_CORNER=$(1) CLOCK_LIBS="$(call corner_libs,$(1)) $(MACRO_LIBS)" \
                CLOCK_DEF=$(CLOCK_DEF) CLOCK_SPEF=$(CLOCK_SPEF) taskset -c $(PNR_CPUS) \
                $(OPENROAD) -no_init -threads 1 -exit scripts/clock_report.tcl > $$log 2>&1 || failed=1; \
                faults=$$(grep -E '$(CLOCK_FAULTS)' $$log | grep -c -v 'STA-1212'); \
                if [ $$faults -gt 0 ]; then grep -E '$(CLOCK_FAULTS)' $$log | grep -v 'STA-1212' | head -5; \
                    echo "clock-report: $(1) read with $$faults warnings"; failed=1; fi; \
                if grep -q '^corner ' $$log; then sed -n '/^limits:/,$$p' $$log; \
                else tail -20 $$log; echo "clock-report: $(1) gave no figures"; failed=1; fi;

.PHONY: clock-report check-vt

clock-report:
	@mkdir -p $(CLOCK_LOGS); failed=0; \
	$(foreach corner,$(CLOCK_CORNERS),$(call clock_corner,$(corner))) \
	logs="$(foreach corner,$(CLOCK_CORNERS),$(CLOCK_LOGS)/clock_report_$(corner).log)"; \
	{ grep -h '^corner ' $$logs | head -1; grep -h -E '^(SS|TT|FF) +[a-z_]+ +[0-9]' $$logs; } \
	    | tee $(CLOCK_LOGS)/clock_report.txt; \
	if [ $$failed -ne 0 ]; then echo "clock-report: FAILED"; exit 1; fi; echo "clock-report: passed"

# Scan-enable edges to every load in shift mode, one timer session a corner
SCAN_EN_CORNERS = SS FF
SCAN_EN_SDC    ?= constraints/shift.sdc
scan_en_corner  = log=$(CLOCK_LOGS)/scan_enable_$(1).log; echo "scan-enable-report: $(1), log in $$log"; \
                  SCAN_EN_CORNER=$(1) SCAN_EN_SDC=$(SCAN_EN_SDC) SCAN_EN_LIBS="$(call corner_libs,$(1)) $(MACRO_LIBS)" \
                  SCAN_EN_DEF=$(CLOCK_DEF) SCAN_EN_SPEF=$(CLOCK_SPEF) taskset -c $(PNR_CPUS) \
                  $(OPENROAD) -no_init -threads 4 -exit scripts/scan_enable_report.tcl > $$log 2>&1 || failed=1; \
                  if grep -q '^load ' $$log; then sed -n '/^paths from/,/^Startpoint/p' $$log | grep -v '^Startpoint'; \
                  else tail -20 $$log; echo "scan-enable-report: $(1) gave no figures"; failed=1; fi;

.PHONY: scan-enable-report

scan-enable-report:
	@mkdir -p $(CLOCK_LOGS); failed=0; \
	$(foreach corner,$(SCAN_EN_CORNERS),$(call scan_en_corner,$(corner))) \
	if [ $$failed -ne 0 ]; then echo "scan-enable-report: FAILED"; exit 1; fi; echo "scan-enable-report: passed"

# Threshold flavours of the routed layout
VT_DEF  ?= $(DPD_BUILD)/final/$(DESIGN_NAME).def
VT_LOG  ?= $(DPD_BUILD)/report/check_vt.log
VT_LEFS  = $(foreach v,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(v)_1x_220121a.lef)

check-vt:
	@mkdir -p $(dir $(VT_LOG))
	set -o pipefail; $(PYTHON) scripts/check_vt.py --def $(VT_DEF) --lef $(TECH_LEF) $(VT_LEFS) $(MACRO_LEFS) \
	    2>&1 | tee $(VT_LOG)

# Hand-off views: abstract, pin order and one timing model a mode and corner,
# each in a session of its own, with copies of the layout, netlist, SPEF and modes
VIEWS_DIR     = $(DPD_BUILD)/views
VIEWS_WORK    = $(DPD_BUILD)/views-work
VIEWS_CPUS   ?= 11-14
VIEWS_THREADS = 4
VIEW_MODES    = func shift
VIEW_CORNERS  = SS TT FF
MODEL_VIEWS   = $(foreach mode,$(VIEW_MODES),$(addprefix $(mode)_,$(VIEW_CORNERS)))
FINAL_DIR     = $(DPD_BUILD)/final
FINAL_FILES   = $(addprefix $(FINAL_DIR)/$(DESIGN_NAME).,odb spef v gds)
STA          ?= sta
export VIEW_LIBS_SS = $(call corner_libs,SS) $(MACRO_LIBS)
export VIEW_LIBS_TT = $(call corner_libs,TT) $(MACRO_LIBS)
export VIEW_LIBS_FF = $(call corner_libs,FF) $(MACRO_LIBS)
export VIEW_SDC_func  = $(SDC_FILE)
export VIEW_SDC_shift = $(CURDIR)/constraints/shift.sdc

.PHONY: check-abstract-floorplan check-abstract-floorplan-fail check-grade-source check-grade-source-fail grade-bar stage-paths stage-table
.PHONY: check-spares check-spares-fail check-spares-used-fail check-abstract check-abstract-fail equiv-final extract keep-views views check-views check-views-lef check-views-fail two-copies two-copies-fail

views: PNR_CPUS = $(VIEWS_CPUS)
views: export NUM_CORES = $(VIEWS_THREADS)
views: $(FINAL_FILES)
	@mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)/layout
	@rm -f $(VIEWS_DIR)/*
	cp -p $(FINAL_FILES) $(VIEWS_WORK)/layout/
	@for view in abstract $(MODEL_VIEWS); do \
	    log=$(VIEWS_WORK)/views-$$view.log; echo "views: $$view, log in $$log"; \
	    if ! VIEW=$$view VIEWS_DIR=$(VIEWS_DIR) VIEWS_WORK=$(VIEWS_WORK) VIEWS_LAYOUT=$(VIEWS_WORK)/layout \
	            $(PNR_RUN) flow/views.tcl > $$log 2>&1; then \
	        tail -20 $$log; echo "views: $$view failed"; exit 1; \
	    fi; \
	    if grep -E '$(SDC_FAULTS)' $$log; then echo "views: a constraint matches nothing"; exit 1; fi; \
	done
	@# Drop the writer's stamp line, so that a view depends only on the layout
	sed -i -e '1{/^# generated-by: /d}' $(VIEWS_DIR)/$(DESIGN_NAME).lef
	sed -i -e '1{/^\/\* generated-by: .*\*\/$$/d}' $(VIEWS_DIR)/$(DESIGN_NAME)_*.lib
	cd $(VIEWS_WORK)/layout && cp $(DESIGN_NAME).gds $(DESIGN_NAME).v $(DESIGN_NAME).spef $(VIEWS_DIR)/
	@$(MAKE) --no-print-directory handoff-sdc HANDOFF_CPUS=$(VIEWS_CPUS)
	@if ! cmp -s $(VIEWS_WORK)/layout/$(DESIGN_NAME).odb $(FINAL_DIR)/$(DESIGN_NAME).odb; then \
	    echo "views: $(FINAL_DIR) changed while the views were written; run again"; exit 1; fi
	@# State where the views come from; keep-views copies this with them
	@cd $(VIEWS_DIR) && { \
	    echo "# dpd hand-off views, written by make views from $(FINAL_DIR)"; \
	    if commit=$$(git -C $(CURDIR) rev-parse --short HEAD 2>/dev/null); then \
	        echo "source commit $$commit"; \
	        changed=$$(git -C $(CURDIR) status --porcelain -- rtl constraints flow scripts tools eco design.json | wc -l); \
	        echo "files changed against that commit in rtl, constraints, flow, scripts, tools, eco and design.json: $$changed"; \
	    else \
	        echo "source: a tree without git history, so no commit is named"; \
	    fi; \
	    echo "layout key $$(cat $(DPD_BUILD)/finish/inputs.sha256) (hash of every input of the layout)"; \
	    echo "layout $$(sha256sum < $(FINAL_DIR)/$(DESIGN_NAME).def | cut -c1-16) (dpd.def), written $$(date -u -r $(VIEWS_WORK)/layout/$(DESIGN_NAME).odb '+%F %T') UTC"; \
	    echo; sha256sum $$(ls | grep -v '^provenance.txt$$'); } > provenance.txt
	@echo "views: wrote $(VIEWS_DIR)"; ls $(VIEWS_DIR)

# An ECO keeps the abstract and the pin order of release 1.0, byte for byte
ABSTRACT_VIEWS ?= $(VIEWS_DIR)
ABSTRACT_START  = views/dpd

ifneq ($(ABSTRACT_CHECK),rules)

check-abstract:
	@for view in $(DESIGN_NAME).lef $(DESIGN_NAME).pins; do \
	    [ -s $(ABSTRACT_VIEWS)/$$view ] && [ -s $(ABSTRACT_START)/$$view ] \
	        || { echo "check-abstract: FAILED, no $$view to compare"; exit 1; }; \
	    if cmp -s $(ABSTRACT_VIEWS)/$$view $(ABSTRACT_START)/$$view; then \
	        echo "check-abstract: $$view equal to release 1.0's (sha256 $$(sha256sum < $(ABSTRACT_VIEWS)/$$view | cut -c1-16))"; \
	    else \
	        diff $(ABSTRACT_START)/$$view $(ABSTRACT_VIEWS)/$$view | head -8; \
	        echo "check-abstract: FAILED, $$view differs from release 1.0's"; exit 1; \
	    fi; \
	done

endif

# The abstract and pin order of a grade's power grid, before any cell is
# placed, against release 1.0's
FLOORPLAN_ABSTRACT = $(DPD_BUILD)/pdn/abstract

check-abstract-floorplan: pdn
	@mkdir -p $(FLOORPLAN_ABSTRACT)/layout
	@cp $(call stage_db,pdn) $(FLOORPLAN_ABSTRACT)/layout/$(DESIGN_NAME).odb
	@log=$(FLOORPLAN_ABSTRACT)/abstract.log; echo "check-abstract-floorplan: abstract of the pdn stage, log in $$log"; \
	if ! VIEW=abstract VIEWS_DIR=$(FLOORPLAN_ABSTRACT) VIEWS_WORK=$(FLOORPLAN_ABSTRACT)/work \
	        VIEWS_LAYOUT=$(FLOORPLAN_ABSTRACT)/layout $(PNR_RUN) flow/views.tcl > $$log 2>&1; then \
	    tail -20 $$log; echo "check-abstract-floorplan: the abstract was not written"; exit 1; fi
	@sed -i -e '1{/^# generated-by: /d}' $(FLOORPLAN_ABSTRACT)/$(DESIGN_NAME).lef
	@$(MAKE) --no-print-directory check-abstract ABSTRACT_VIEWS=$(FLOORPLAN_ABSTRACT)

# The failing copies on the abstract of the floorplan, before any routed views exist
check-abstract-floorplan-fail: check-abstract-floorplan
	@$(MAKE) --no-print-directory check-abstract-fail ABSTRACT_VIEWS=$(FLOORPLAN_ABSTRACT)

ifneq ($(ABSTRACT_CHECK),rules)

# The same check on a copy of the abstract with one pin moved by one M4 track; it must fail
check-abstract-fail:
	mkdir -p $(DPD_BUILD)/check/abstract
	cp $(VIEWS_DIR)/$(DESIGN_NAME).pins $(DPD_BUILD)/check/abstract/
	awk '/PIN chain_out_flit\[5\]/ { moved = 1 } moved && /^ *RECT / { $$3 = $$3 + 0.048; $$5 = $$5 + 0.048; moved = 0 } { print }' \
	    $(VIEWS_DIR)/$(DESIGN_NAME).lef > $(DPD_BUILD)/check/abstract/$(DESIGN_NAME).lef
	if $(MAKE) --no-print-directory check-abstract ABSTRACT_VIEWS=$(DPD_BUILD)/check/abstract \
	        > $(DPD_BUILD)/check/abstract.log 2>&1; then \
	    cat $(DPD_BUILD)/check/abstract.log; echo "check-abstract-fail: the moved pin was not found"; exit 1; fi
	grep 'check-abstract: FAILED, $(DESIGN_NAME).lef differs' $(DPD_BUILD)/check/abstract.log

else

# A build of another outline (ABSTRACT_CHECK = rules) holds its abstract and pin
# order to rules drawn from release 1.0's instead, with its own outline
# (ABSTRACT_OUTLINE, width and height in um) and the bottom of its SRAM halo
# (ABSTRACT_HALO_Y, in um), below which its west and east pins must lie
ABSTRACT_RULES = $(PYTHON) scripts/check_abstract_rules.py --tech $(TECH_LEF) \
                 --reference-lef $(ABSTRACT_START)/$(DESIGN_NAME).lef --reference-pins $(ABSTRACT_START)/$(DESIGN_NAME).pins \
                 --outline $(ABSTRACT_OUTLINE) --halo-y $(ABSTRACT_HALO_Y) \
                 --reserved-m7 $(RESERVED_M7_OFFSET) $(RESERVED_M7_PITCH)

check-abstract:
	@[ -n "$(ABSTRACT_OUTLINE)" ] && [ -n "$(ABSTRACT_HALO_Y)" ] \
	    || { echo "check-abstract: FAILED, the build sets no ABSTRACT_OUTLINE or ABSTRACT_HALO_Y"; exit 1; }
	@if $(ABSTRACT_RULES) --lef $(ABSTRACT_VIEWS)/$(DESIGN_NAME).lef --pins $(ABSTRACT_VIEWS)/$(DESIGN_NAME).pins; then \
	    echo "check-abstract: $(DESIGN_NAME).lef and $(DESIGN_NAME).pins meet $(RELEASE_LABEL)'s abstract rules" \
	        "(sha256 $$(sha256sum < $(ABSTRACT_VIEWS)/$(DESIGN_NAME).lef | cut -c1-16)" \
	        "and $$(sha256sum < $(ABSTRACT_VIEWS)/$(DESIGN_NAME).pins | cut -c1-16))"; \
	else \
	    echo "check-abstract: FAILED, the abstract in $(ABSTRACT_VIEWS) breaks $(RELEASE_LABEL)'s abstract rules"; exit 1; \
	fi

# The same check on three copies of the abstract, each of which must fail:
# chain_out_flit[5] one M4 track up, core_clk one M5 track east, and an M7
# obstruction on the reserved track at 96.016 um. The pin order file of a copy
# follows its moved pin, so that only the rule on trial sees the fault.
ABSTRACT_BAD = $(DPD_BUILD)/check/abstract-rules

check-abstract-fail:
	@rm -rf $(ABSTRACT_BAD); mkdir -p $(ABSTRACT_BAD)/east $(ABSTRACT_BAD)/south $(ABSTRACT_BAD)/m7
	@if ! $(MAKE) --no-print-directory check-abstract > $(ABSTRACT_BAD)/good.log 2>&1; then \
	    cat $(ABSTRACT_BAD)/good.log; echo "check-abstract-fail: the abstract fails already, so the copies prove nothing"; exit 1; fi
	@# Move a pin in the abstract and in the pin order file: copy, pin, awk action on its RECT line
	@move() { \
	    awk -v pin="$$2" 'index($$0, "  PIN " pin) == 1 && length($$0) == length(pin) + 6 { moved = 1 } \
	        moved && /^ +LAYER / { layer = $$2 } moved && /^ +RECT / { '"$$3"'; moved = 0 } { print }' \
	        $(ABSTRACT_VIEWS)/$(DESIGN_NAME).lef > $(ABSTRACT_BAD)/$$1/$(DESIGN_NAME).lef; \
	    awk -v pin="$$2" '$$5 == pin { $$0 = sprintf("%-4s %-5s %10.3f  %-9s %s", $$1, $$2, $$3 + 0.048, $$4, $$5) } { print }' \
	        $(ABSTRACT_VIEWS)/$(DESIGN_NAME).pins > $(ABSTRACT_BAD)/$$1/$(DESIGN_NAME).pins; \
	}; \
	move east 'chain_out_flit[5]' 'if (layer == "M4") { $$3 += 0.048; $$5 += 0.048 }'; \
	move south core_clk 'if (layer == "M5") { $$2 += 0.048; $$4 += 0.048 }'
	@cp $(ABSTRACT_VIEWS)/$(DESIGN_NAME).pins $(ABSTRACT_BAD)/m7/
	@awk -v offset=$(RESERVED_M7_OFFSET) -v pitch=$(RESERVED_M7_PITCH) '{ print } /^    LAYER M7 / { \
	    x = offset + 500 * pitch; printf "      RECT %.3f 20.000 %.3f 21.000 ;\n", x - 0.016, x + 0.016 }' \
	    $(ABSTRACT_VIEWS)/$(DESIGN_NAME).lef > $(ABSTRACT_BAD)/m7/$(DESIGN_NAME).lef
	@for bad in east south m7; do \
	    if cmp -s $(ABSTRACT_VIEWS)/$(DESIGN_NAME).lef $(ABSTRACT_BAD)/$$bad/$(DESIGN_NAME).lef; then \
	        echo "check-abstract-fail: the $$bad copy is unchanged"; exit 1; fi; \
	    if $(MAKE) --no-print-directory check-abstract ABSTRACT_VIEWS=$(ABSTRACT_BAD)/$$bad > $(ABSTRACT_BAD)/$$bad.log 2>&1; then \
	        cat $(ABSTRACT_BAD)/$$bad.log; echo "check-abstract-fail: the $$bad copy passed"; exit 1; fi; \
	    grep '^FAIL' $(ABSTRACT_BAD)/$$bad.log | sed "s/^/$$bad copy: /"; \
	done
	@grep -q '^FAIL east pins opposite west pins: ' $(ABSTRACT_BAD)/east.log \
	    && grep -q '^FAIL south pins at release 1.0.s shapes: ' $(ABSTRACT_BAD)/south.log \
	    && grep -q '^FAIL reserved M7 tracks free: ' $(ABSTRACT_BAD)/m7.log \
	    || { echo "check-abstract-fail: a copy failed for another reason"; exit 1; }
	@echo "check-abstract-fail: the moved east pin, the moved south pin and the blocked reserved track each failed"

endif

# A grade without patches of its own has the sources of its release, file for
# file, and a build that names GRADE_SOURCE_REF has that build's patched sources
GRADE_SOURCE_FILES  = rtl tb tests model doc/interface.rst
GRADE_SOURCE_COPY  ?= $(SOURCE_DIR)
GRADE_SOURCE_ORIGIN = build/dpd_$(or $(GRADE_SOURCE_REF),$(GRADE_BASE))/src

check-grade-source: eco-source
	@[ -n "$(GRADE)" ] || { echo "check-grade-source: no GRADE given"; exit 1; }
	@$(if $(GRADE_PATCHES),$(if $(GRADE_SOURCE_REF),,echo "check-grade-source: the grade has patches ($(GRADE_PATCHES)); the sequential equivalence run stands for this check"; exit 1;))
	@$(if $(GRADE_SOURCE_REF),$(MAKE) --no-print-directory eco-source GRADE=$(GRADE_SOURCE_REF))
	@count=0; for path in $(GRADE_SOURCE_FILES); do \
	    [ -e $(GRADE_SOURCE_ORIGIN)/$$path ] && [ -e $(GRADE_SOURCE_COPY)/$$path ] \
	        || { echo "check-grade-source: FAILED, no $$path to compare"; exit 1; }; \
	    if ! diff -r -q $(GRADE_SOURCE_ORIGIN)/$$path $(GRADE_SOURCE_COPY)/$$path; then \
	        echo "check-grade-source: FAILED, $$path differs from $(GRADE_SOURCE_ORIGIN)"; exit 1; fi; \
	    count=$$(( count + $$(find $(GRADE_SOURCE_COPY)/$$path -type f | wc -l) )); \
	done; \
	echo "check-grade-source: $$count files of $(GRADE_SOURCE_FILES) equal to $(GRADE_SOURCE_ORIGIN)"

# The same check on a copy of the sources with one reset value changed; it must fail
GRADE_SOURCE_BAD = $(DPD_BUILD)/check/grade-source

check-grade-source-fail: eco-source
	@rm -rf $(GRADE_SOURCE_BAD); mkdir -p $(GRADE_SOURCE_BAD)
	@cd $(SOURCE_DIR) && tar -c $(GRADE_SOURCE_FILES) | tar -x -C $(GRADE_SOURCE_BAD)
	@sed -i -e '0,/<= 1.b0;/s//<= 1'"'"'b1;/' $(GRADE_SOURCE_BAD)/rtl/dpd_chain.v
	@if cmp -s $(SOURCE_DIR)/rtl/dpd_chain.v $(GRADE_SOURCE_BAD)/rtl/dpd_chain.v; then \
	    echo "check-grade-source-fail: the bad copy is unchanged"; exit 1; fi
	@if $(MAKE) --no-print-directory check-grade-source GRADE_SOURCE_COPY=$(GRADE_SOURCE_BAD) \
	        > $(GRADE_SOURCE_BAD).log 2>&1; then \
	    cat $(GRADE_SOURCE_BAD).log; echo "check-grade-source-fail: the changed copy passed"; exit 1; fi
	@grep 'check-grade-source: FAILED, rtl differs' $(GRADE_SOURCE_BAD).log

# A build with patches of its own: its RTL proved equal to its release's, cycle
# for cycle at the ports, with the SRAMs as black boxes
SEQ_EQUIV_DIR = $(DPD_BUILD)/check/seq-equiv

seq-equiv: eco-source
	bash tests/formal/seq_equiv.sh build/dpd_$(GRADE_BASE)/src/rtl $(SOURCE_DIR)/rtl $(SEQ_EQUIV_DIR)

# The same proof on a copy with the build's planted fault (SEQ_EQUIV_FAULT); it must fail
seq-equiv-fail: eco-source
	@[ -n "$(SEQ_EQUIV_FAULT)" ] || { echo "seq-equiv-fail: the build names no fault"; exit 1; }
	@rm -rf $(SEQ_EQUIV_DIR)-fault; mkdir -p $(SEQ_EQUIV_DIR)-fault
	@cp -r $(SOURCE_DIR)/rtl $(SEQ_EQUIV_DIR)-fault/
	@patch -d $(SEQ_EQUIV_DIR)-fault -p1 -s -f --no-backup-if-mismatch < $(SEQ_EQUIV_FAULT) \
	    || { echo "seq-equiv-fail: $(SEQ_EQUIV_FAULT) does not apply"; exit 1; }
	@status=0; bash tests/formal/seq_equiv.sh build/dpd_$(GRADE_BASE)/src/rtl $(SEQ_EQUIV_DIR)-fault/rtl \
	    $(SEQ_EQUIV_DIR)-fault/run > $(SEQ_EQUIV_DIR)-fault.log 2>&1 || status=$$?; \
	grep '^seq-equiv: ' $(SEQ_EQUIV_DIR)-fault.log | tail -3; \
	if [ $$status -ne 1 ] || ! grep -q '^seq-equiv: NOT EQUIVALENT' $(SEQ_EQUIV_DIR)-fault.log; then \
	    echo "seq-equiv-fail: the faulty copy was not found unequal (exit $$status)"; exit 1; fi
	@echo "seq-equiv-fail: the faulty copy failed the proof"

# The merger's state codes after reset, and its DIVIDE mutant against it, each
# proved by k-induction on the build's sources (GRADE=lowpower)
MERGE_STATE_DIR   = $(DPD_BUILD)/check/merge-state
MERGE_STATE_FAULT = tests/faults/merge_load_state_six.patch

.PHONY: merge-state-proof merge-state-proof-fail merge-state-proof-miter-fail

merge-state-proof: $(if $(PATCHED),eco-source)
	@mkdir -p $(dir $(MERGE_STATE_DIR))
	@bash tests/formal/merge_state.sh $(SOURCE_DIR) $(MERGE_STATE_DIR) 2>&1 | tee $(MERGE_STATE_DIR).log; \
	status=$${PIPESTATUS[0]}; \
	seconds=$$(sed -n 's/^merge-state: proved in \([0-9]*\) s$$/\1/p' $(MERGE_STATE_DIR).log); \
	if [ $$status -ne 0 ] || [ -z "$$seconds" ]; then \
	    echo "merge-state-proof: FAILED, no proof (exit $$status)"; exit 1; fi; \
	echo "merge-state-proof: state stays in IDLE..FINISH and the DIVIDE mutant equals the merger, proved by k-induction in $$seconds s"

# The state proof with a planted fault that reaches state code 6 must end in a
# counterexample, which it finds in about a second; merge-state-proof-miter-fail
# runs the miter's failing copy as well, in about three minutes on one core.
merge-state-proof-fail: $(if $(PATCHED),eco-source)
	@mkdir -p $(dir $(MERGE_STATE_DIR))
	@MERGE_STATE_FAULT_TASKS=state_fault bash tests/formal/merge_state.sh $(SOURCE_DIR) $(MERGE_STATE_DIR)-fault \
	    $(MERGE_STATE_FAULT) 2>&1 | tee $(MERGE_STATE_DIR)-fault.log; \
	status=$${PIPESTATUS[0]}; \
	if [ $$status -ne 1 ] || [ $$(grep -c '^merge-state: state_fault: counterexample, ' $(MERGE_STATE_DIR)-fault.log) -ne 1 ]; then \
	    echo "merge-state-proof-fail: the faulty merger was not refuted (exit $$status)"; exit 1; fi; \
	echo "merge-state-proof-fail: the faulty merger failed the state proof with a counterexample"

# Both proofs with the planted fault, the miter's too; both must end in a counterexample
MERGE_STATE_MITER_FAIL_SECONDS ?= 1200

merge-state-proof-miter-fail: $(if $(PATCHED),eco-source)
	@mkdir -p $(dir $(MERGE_STATE_DIR))
	@MERGE_STATE_SECONDS=$(MERGE_STATE_MITER_FAIL_SECONDS) MERGE_STATE_FAULT_TASKS="state_fault miter_fault" \
	    bash tests/formal/merge_state.sh $(SOURCE_DIR) $(MERGE_STATE_DIR)-miter-fault $(MERGE_STATE_FAULT) 2>&1 \
	    | tee $(MERGE_STATE_DIR)-miter-fault.log; \
	status=$${PIPESTATUS[0]}; \
	if [ $$status -ne 1 ] || [ $$(grep -c '^merge-state: [a-z_]*: counterexample, ' $(MERGE_STATE_DIR)-miter-fault.log) -ne 2 ]; then \
	    echo "merge-state-proof-miter-fail: the faulty merger was not refuted (exit $$status)"; exit 1; fi; \
	echo "merge-state-proof-miter-fail: the faulty merger failed both proofs with a counterexample"

# The input unit's bench on a copy with the col_first mutant, and the ring's bench on
# copies whose transfer bank ignores a CTRL or a rectangle write, or a second COMMIT,
# in the copying edge; each must fail with the check that the record names
UNITS_FAIL_DIR = $(DPD_BUILD)/check/units-fail
input_FAILS    = tests/cases/mutants/col_first_idle_inverted.patch
ring_FAILS     = tests/faults/ring_ctrl_capture_ignored.patch tests/faults/ring_rect_capture_ignored.patch \
                 tests/faults/ring_tag_capture_first.patch
col_first_idle_inverted_CAUGHT   = ^ERROR: .*col_first
ring_ctrl_capture_ignored_CAUGHT = CTRL write behind the commit: node 0 transfer_enable
ring_rect_capture_ignored_CAUGHT = rectangle (column|row) write behind the commit: copy 0 active bank differs
ring_tag_capture_first_CAUGHT    = second commit behind the first: copy 0 never loaded tag 74

.PHONY: units-fail ring-coverage

# Arguments: bench (input or ring), fault patch
define unit_fail
name=$(basename $(notdir $(2))); copy=$(UNITS_FAIL_DIR)/$$name; mkdir -p $$copy/tb $$copy/tests; \
cp -r $(SOURCE_DIR)/rtl $$copy/ && cp -r $(SOURCE_DIR)/tb/models $$copy/tb/ && cp -r $(SOURCE_DIR)/tests/unit $$copy/tests/ \
    || { echo "units-fail: no copy of $(SOURCE_DIR) for the $(1) bench"; exit 1; }; \
patch -d $$copy -p1 -s -f --no-backup-if-mismatch < $(2) \
    || { echo "units-fail: $(2) does not apply to $(SOURCE_DIR)"; exit 1; }; \
if BUILD_DIR=$$copy/build SEED=1 bash $$copy/tests/unit/run_$(1).sh > $$copy.log 2>&1; then \
    tail -3 $$copy.log; echo "units-fail: the $(1) bench passed with $$name"; exit 1; fi; \
grep -m 2 -E '$($(basename $(notdir $(2)))_CAUGHT)' $$copy.log; grep -E '^(input_tb: [0-9]+ errors on|RING FAIL)' $$copy.log; \
grep -q -E '$($(basename $(notdir $(2)))_CAUGHT)' $$copy.log \
    || { tail -5 $$copy.log; echo "units-fail: the $(1) bench failed for another reason"; exit 1; }; \
echo "units-fail: the $(1) bench failed with $$name";
endef

units-fail: $(if $(PATCHED),eco-source)
	@rm -rf $(UNITS_FAIL_DIR); mkdir -p $(UNITS_FAIL_DIR)
	@$(foreach fault,$(input_FAILS),$(call unit_fail,input,$(fault)))
	@$(foreach fault,$(ring_FAILS),$(call unit_fail,ring,$(fault)))

# Line and branch coverage of the ring node from its unit bench, with the CTRL arms
# of the transfer bank's load
ring-coverage: $(if $(PATCHED),eco-source)
	@cd $(SOURCE_DIR) && BUILD_DIR=$(DPD_BUILD)/check bash tests/unit/ring_coverage.sh

# The finalizer's floor_held property over the crossing, the cell accumulator and the
# cost array, proved by k-induction on the release's or the build's sources
FLOOR_HELD_DIR    = $(DPD_BUILD)/check/floor-held
FLOOR_HELD_FAULTS = tests/faults/floor_moves_after_cell.patch tests/faults/texture_moves_after_cell.patch
floor_moves_after_cell_CHECK   = cfg_floor == floor_seen
texture_moves_after_cell_CHECK = sum_texture == texture_seen

.PHONY: floor-held-proof floor-held-proof-fail floor-held-cover

floor-held-proof: $(if $(PATCHED),eco-source)
	@mkdir -p $(dir $(FLOOR_HELD_DIR))
	@bash tests/formal/floor_held.sh $(SOURCE_DIR) $(FLOOR_HELD_DIR) 2>&1 | tee $(FLOOR_HELD_DIR).log; \
	status=$${PIPESTATUS[0]}; \
	if [ $$status -ne 0 ] || ! grep -q '^floor-held: prove: proved by k-induction' $(FLOOR_HELD_DIR).log; then \
	    echo "floor-held-proof: FAILED, no proof (exit $$status)"; exit 1; fi; \
	echo "floor-held-proof: the floor and the texture stand still after a cell's last sums, proved by k-induction"

# Each planted fault must end in a counterexample to its own half of the property
floor-held-proof-fail: $(if $(PATCHED),eco-source)
	@mkdir -p $(dir $(FLOOR_HELD_DIR))
	@for fault in $(FLOOR_HELD_FAULTS); do \
	    name=$$(basename $$fault .patch); log=$(FLOOR_HELD_DIR)-$$name.log; \
	    bash tests/formal/floor_held.sh $(SOURCE_DIR) $(FLOOR_HELD_DIR)-$$name $$fault > $$log 2>&1; status=$$?; \
	    grep -E '^floor-held: (planted|fault|NOT|UNDECIDED|model)' $$log; \
	    case $$name in \
	    floor_moves_after_cell)   check='$(floor_moves_after_cell_CHECK)' ;; \
	    texture_moves_after_cell) check='$(texture_moves_after_cell_CHECK)' ;; \
	    *) echo "floor-held-proof-fail: no check named for $$name"; exit 1 ;; \
	    esac; \
	    if [ $$status -ne 1 ] || ! grep -qF "counterexample, assert ($$check) fails" $$log; then \
	        echo "floor-held-proof-fail: $$name was not refuted on assert ($$check) (exit $$status)"; exit 1; fi; \
	done
	@echo "floor-held-proof-fail: both faults failed the proof with a counterexample"

# The assumptions leave a cell's last sums, a floor load (after the crossing's 64-cycle
# hold-off), a texture change and a load next to a cell reachable; about five minutes
floor-held-cover: $(if $(PATCHED),eco-source)
	@mkdir -p $(dir $(FLOOR_HELD_DIR))
	@FLOOR_HELD_TASKS=cover FLOOR_HELD_SECONDS=1800 bash tests/formal/floor_held.sh $(SOURCE_DIR) $(FLOOR_HELD_DIR)-cover 2>&1 \
	    | tee $(FLOOR_HELD_DIR)-cover.log; \
	status=$${PIPESTATUS[0]}; \
	if [ $$status -ne 0 ]; then echo "floor-held-cover: FAILED (exit $$status)"; exit 1; fi

# The survivor 'sum_valid & sum_last' inverted on the build's gated finalizer, with the
# kit's gate model and floor_held as the assumption (GRADE=lowpower); without the
# assumption, and with the control mutant, the same miter must fail
GATED_MITER_DIR     = $(DPD_BUILD)/check/gated-miter
GATED_MITER_MUTANT  = tests/cases/mutants/side_capture_inverted.patch
GATED_MITER_CONTROL = tests/cases/mutants/side_plain_stuck.patch

.PHONY: side-capture-gated-proof side-capture-gated-proof-fail

side-capture-gated-proof: $(if $(PATCHED),eco-source)
	@mkdir -p $(dir $(GATED_MITER_DIR))
	@bash tests/formal/run_gated_miter.sh $(SOURCE_DIR) $(GATED_MITER_MUTANT) $(GATED_MITER_DIR) FLOOR_HELD 2>&1 \
	    | tee $(GATED_MITER_DIR).log; \
	status=$${PIPESTATUS[0]}; \
	if [ $$status -ne 0 ]; then echo "side-capture-gated-proof: FAILED, no proof (exit $$status)"; exit 1; fi

side-capture-gated-proof-fail: $(if $(PATCHED),eco-source)
	@mkdir -p $(dir $(GATED_MITER_DIR))
	@for run in "$(GATED_MITER_MUTANT) free" "$(GATED_MITER_CONTROL) FLOOR_HELD"; do \
	    set -- $$run; name=$$(basename $$1 .patch)-$$2; log=$(GATED_MITER_DIR)-$$name.log; \
	    bash tests/formal/run_gated_miter.sh $(SOURCE_DIR) $$1 $(GATED_MITER_DIR)-$$name $${2/free/} > $$log 2>&1; status=$$?; \
	    grep -E 'asserted|not equivalent|UNDECIDED|not built' $$log | sed -e "s|^|$$name: |"; \
	    if [ $$status -ne 1 ]; then echo "side-capture-gated-proof-fail: $$name was not found unequal (exit $$status)"; exit 1; fi; \
	done
	@echo "side-capture-gated-proof-fail: the mutant without the assumption and the control mutant failed"

# Copy the views that the repository keeps, with their provenance, into the
# release's folder in views/
KEPT_VIEWS = $(DESIGN_NAME).lef $(DESIGN_NAME).pins $(foreach view,$(MODEL_VIEWS),$(DESIGN_NAME)_$(view).lib) provenance.txt
KEPT_DIR   = views/$(CONFIG)

keep-views:
	@for file in $(KEPT_VIEWS); do [ -s $(VIEWS_DIR)/$$file ] || { echo "keep-views: no $(VIEWS_DIR)/$$file"; exit 1; }; done
	mkdir -p $(KEPT_DIR)
	rm -f $(addprefix $(KEPT_DIR)/,$(KEPT_VIEWS))
	cd $(VIEWS_DIR) && cp $(KEPT_VIEWS) $(CURDIR)/$(KEPT_DIR)/
	@sed -n '1,5p' $(KEPT_DIR)/provenance.txt

# Liberty against extracted timing: setup, hold and clock-to-output of every
# clocked pix, chain and ring bit, and in shift mode of every scan bit against
# each clock, in each mode at each corner, once with ideal inputs and once with
# the constraints' port driver on them, model against flat block
VIEWS_LIMIT_PS  = 10
CHECK_DIR      ?= $(VIEWS_WORK)/check
CHECK_LIB_DIR  ?= $(VIEWS_DIR)
CHECK_MODES    ?= $(VIEW_MODES)
CHECK_CORNERS  ?= $(VIEW_CORNERS)
CHECK_CASES     = $(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),\
                      $(mode):$(corner):ideal $(mode):$(corner):driven))
CHECK_RUN       = taskset -c $(VIEWS_CPUS) $(STA) -no_init -exit scripts/check_views.tcl
export INTERFACE_DOC = $(CURDIR)/doc/interface.rst

check-views-lef:
	VIEWS_CHECK=lef CHECK_LEF=$(or $(CHECK_LEF),$(VIEWS_DIR)/$(DESIGN_NAME).lef) $(CHECK_RUN)

check-views: check-views-lef
	@rm -rf $(CHECK_DIR); mkdir -p $(CHECK_DIR)
	@printf '%s\n' $(foreach case,$(CHECK_CASES),flat:$(case) model:$(case)) | \
	    xargs -P $(VIEWS_THREADS) -I {} bash -c 'echo "check-views: {}"; \
	        VIEWS_CHECK=measure VIEWS_JOB={} VIEWS_DIR=$(VIEWS_DIR) CHECK_DIR=$(CHECK_DIR) \
	        CHECK_LIB_DIR=$(CHECK_LIB_DIR) $(CHECK_RUN) > $(CHECK_DIR)/{}.log 2>&1 \
	        || { tail -5 $(CHECK_DIR)/{}.log; exit 255; }'
	set -o pipefail; VIEWS_CHECK=compare CHECK_DIR=$(CHECK_DIR) CHECK_CASES="$(CHECK_CASES)" \
	    VIEWS_LIMIT_PS=$(VIEWS_LIMIT_PS) $(CHECK_RUN) | tee $(CHECK_DIR)/compare.log

# Both checks on bad copies; each must fail. The abstract has one reserved
# track covered and one pin turned round, the functional SS model one setup
# arc 20 ps late, and the shift SS model the setup of scan_en to ring_clk.
BAD_VIEWS = $(VIEWS_WORK)/bad

# Copy one model with 20 ps added to the rise table of one arc: pin, related
# clock, timing type, file name
late_arc = awk -v pin='pin("$(1)")' -v clock='related_pin : "$(2)";' -v type='timing_type : $(3);' \
    '/^    pin\(/ { in_pin = index($$0, pin) > 0 } in_pin && /timing\(\)/ { related = 0 } \
     in_pin && index($$0, clock) { related = 1 } in_pin && related && index($$0, type) { arc = 1 } \
     arc && /rise_constraint/ { table = 1; print; next } \
     table && /[0-9]/ { line = $$0; out = ""; \
         while (match(line, /-?[0-9]+\.?[0-9]*/)) { \
             out = out substr(line, 1, RSTART - 1) sprintf("%.2f", substr(line, RSTART, RLENGTH) + 20); \
             line = substr(line, RSTART + RLENGTH) } \
         $$0 = out line } \
     table && /}/ { in_pin = 0; arc = 0; table = 0 } { print }' $(VIEWS_DIR)/$(4) > $(BAD_VIEWS)/$(4); \
    if cmp -s $(VIEWS_DIR)/$(4) $(BAD_VIEWS)/$(4); then \
        echo "check-views-fail: no $(3) arc of $(1) to $(2) in $(4)"; exit 1; fi

check-views-fail:
	@mkdir -p $(BAD_VIEWS)
	awk '/^  OBS/ { obs = 1 } obs && /LAYER M7/ { m7 = 1; next_rect = 1 } \
	     m7 && next_rect && /RECT/ { $$2 = "0.000"; next_rect = 0 } \
	     /^  PIN chain_out_valid/ { pin = 1 } pin && /DIRECTION OUTPUT/ { sub("OUTPUT", "INPUT"); pin = 0 } \
	     { print }' $(VIEWS_DIR)/$(DESIGN_NAME).lef > $(BAD_VIEWS)/$(DESIGN_NAME).lef
	if $(MAKE) --no-print-directory check-views-lef CHECK_LEF=$(BAD_VIEWS)/$(DESIGN_NAME).lef \
	        > $(BAD_VIEWS)/lef.log 2>&1; then \
	    cat $(BAD_VIEWS)/lef.log; echo "check-views-fail: the bad abstract passed"; exit 1; fi
	grep 'FAIL' $(BAD_VIEWS)/lef.log
	grep -q 'FAIL reserved M7 track at x 0.016 is blocked' $(BAD_VIEWS)/lef.log
	grep -q 'FAIL pin chain_out_valid is INPUT' $(BAD_VIEWS)/lef.log
	$(call late_arc,chain_in_flit[5],core_clk,setup_rising,$(DESIGN_NAME)_func_SS.lib)
	$(call late_arc,scan_en,ring_clk,setup_rising,$(DESIGN_NAME)_shift_SS.lib)
	if $(MAKE) --no-print-directory check-views CHECK_LIB_DIR=$(BAD_VIEWS) CHECK_DIR=$(BAD_VIEWS)/check \
	        CHECK_CORNERS=SS > $(BAD_VIEWS)/liberty.log 2>&1; then \
	    cat $(BAD_VIEWS)/liberty.log; echo "check-views-fail: the late models passed"; exit 1; fi
	grep 'FAIL' $(BAD_VIEWS)/liberty.log
	grep -q 'FAIL func SS ideal chain_in_flit\[5\] setup rise' $(BAD_VIEWS)/liberty.log
	grep -q 'FAIL shift SS ideal scan_en setup@ring_clk rise' $(BAD_VIEWS)/liberty.log
	@echo "check-views-fail: the bad abstract and both late models failed"

# Hand-off SDC of each mode and corner, written on the hand-off netlist and
# SPEF with every port delay and its reference pin resolved, so that the files
# read without the sign-off installation
HANDOFF_DIR     ?= $(VIEWS_DIR)
HANDOFF_WORK    ?= $(VIEWS_WORK)/handoff-sdc
HANDOFF_CPUS    ?= $(VIEWS_CPUS)
HANDOFF_MODES    = func shift
HANDOFF_CORNERS  = $(VIEW_CORNERS)
# Every Liberty file of the kit warns of timing groups on output ports, and the
# fill, decap and tap cells of the netlist have no timing view
HANDOFF_FAULTS   = \[(WARNING|ERROR) [A-Z]+-[0-9]+\]|^(Warning|Error) [0-9]+
HANDOFF_QUIET    = STA-1212|Warning 1212|ORD-2011|Warning 198: .* module (DECAP|FILLER|TAPCELL)

.PHONY: handoff-sdc check-handoff-sdc check-handoff-sdc-fail

handoff-sdc:
	@mkdir -p $(HANDOFF_WORK)
	@for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	    sdc=$(HANDOFF_DIR)/$(DESIGN_NAME)_$${mode}_$$corner.sdc; log=$(HANDOFF_WORK)/$$mode-$$corner.log; \
	    libs=VIEW_LIBS_$$corner; echo "handoff-sdc: $$mode $$corner, log in $$log"; rm -f $$sdc; \
	    if ! HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner HANDOFF_SOURCE=constraints/$$mode.sdc HANDOFF_OUT=$$sdc \
	            HANDOFF_LIBS="$${!libs}" HANDOFF_NETLIST=$(HANDOFF_DIR)/$(DESIGN_NAME).v \
	            HANDOFF_SPEF=$(HANDOFF_DIR)/$(DESIGN_NAME).spef taskset -c $(HANDOFF_CPUS) \
	            $(OPENROAD) -no_init -threads 1 -exit scripts/handoff_sdc.tcl > $$log 2>&1 || [ ! -s $$sdc ]; then \
	        tail -20 $$log; echo "handoff-sdc: $$mode $$corner failed"; rm -f $$sdc; exit 1; fi; \
	    if grep -E '$(HANDOFF_FAULTS)' $$log | grep -v -E '$(HANDOFF_QUIET)'; then \
	        echo "handoff-sdc: $$mode $$corner read with warnings"; rm -f $$sdc; exit 1; fi; \
	    grep -E '^handoff-sdc: ([a-z_]+ from|wrote)' $$log; \
	done; done

# The hand-off SDC against the sign-off run in SIGNOFF_OUT, in a timer session
# with the kit's Liberty and the hand-off netlist and SPEF alone: worst setup
# and hold of each mode at SS and FF within 1 ps, and the constraints as read
# equal to those sign-off read. Arguments: mode, corner, SDC, log
HANDOFF_LIMIT_PS      = 1
HANDOFF_CHECK_CORNERS = SS FF
handoff_check = libs=VIEW_LIBS_$(2); log=$(4); echo "check-handoff-sdc: $(1) $(2) on $(3), log in $$log"; \
    CHECK_MODE=$(1) CHECK_CORNER=$(2) CHECK_SDC=$(3) CHECK_LIBS="$${!libs}" \
    CHECK_NETLIST=$(HANDOFF_DIR)/$(DESIGN_NAME).v CHECK_SPEF=$(HANDOFF_DIR)/$(DESIGN_NAME).spef \
    CHECK_LIMIT_PS=$(HANDOFF_LIMIT_PS) SIGNOFF_OUT=$(SIGNOFF_OUT) CHECK_DIR=$$(dirname $$log) \
    taskset -c $(HANDOFF_CPUS) $(STA) -no_init -exit scripts/check_handoff_sdc.tcl > $$log 2>&1; \
    status=0; grep -E '^(func|shift) |^check-handoff-sdc: ' $$log; \
    if grep -E '$(HANDOFF_FAULTS)' $$log | grep -v -E '$(HANDOFF_QUIET)' | head -5 | grep .; then \
        echo "check-handoff-sdc: FAIL $(1) $(2) read with warnings"; status=1; fi; \
    grep -q "^check-handoff-sdc: $(1) at $(2): passed$$" $$log || status=1;

check-handoff-sdc:
	@mkdir -p $(HANDOFF_WORK)/check; failed=0; \
	for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CHECK_CORNERS); do \
	    $(call handoff_check,$$mode,$$corner,$(HANDOFF_DIR)/$(DESIGN_NAME)_$${mode}_$$corner.sdc,$(HANDOFF_WORK)/check/$$mode-$$corner.log) \
	    [ $$status -eq 0 ] || failed=1; \
	done; done; \
	if [ $$failed -ne 0 ]; then echo "check-handoff-sdc: FAILED"; exit 1; fi; \
	echo "check-handoff-sdc: passed"

# The same check on two bad copies of the functional SDC at SS, each of which
# must fail: one with the pixel input budget 1 ps longer, which moves no worst
# slack, and one without the hold uncertainty line
HANDOFF_BAD = $(HANDOFF_WORK)/bad

check-handoff-sdc-fail:
	@mkdir -p $(HANDOFF_BAD); good=$(HANDOFF_DIR)/$(DESIGN_NAME)_func_SS.sdc; \
	$(call handoff_check,func,SS,$$good,$(HANDOFF_BAD)/good.log) \
	if [ $$status -ne 0 ]; then echo "check-handoff-sdc-fail: the good copy fails, so the bad ones prove nothing"; exit 1; fi; \
	sed -e 's/ -max 450 / -max 451 /' $$good > $(HANDOFF_BAD)/delay.sdc; \
	sed -e '/^set_clock_uncertainty -hold /d' $$good > $(HANDOFF_BAD)/line.sdc; \
	for bad in delay line; do \
	    if cmp -s $$good $(HANDOFF_BAD)/$$bad.sdc; then echo "check-handoff-sdc-fail: the $$bad copy is unchanged"; exit 1; fi; \
	    $(call handoff_check,func,SS,$(HANDOFF_BAD)/$$bad.sdc,$(HANDOFF_BAD)/$$bad.log) \
	    if [ $$status -eq 0 ]; then echo "check-handoff-sdc-fail: the $$bad copy passed"; exit 1; fi; \
	done; \
	if ! grep -q 'hand-off only: set_input_delay 0.451000 ' $(HANDOFF_BAD)/delay.log \
	        || ! grep -q 'FAIL func SS worst hold slack' $(HANDOFF_BAD)/line.log; then \
	    echo "check-handoff-sdc-fail: a bad copy failed for another reason"; exit 1; fi; \
	echo "check-handoff-sdc-fail: both bad copies failed"

# Two abutted copies on the SS and FF models alone, chain and ring between them
PAIR_DIR     = $(VIEWS_WORK)/two-copies
PAIR_CORNERS = SS FF
PAIR_RUN     = taskset -c $(VIEWS_CPUS) $(STA) -no_init -exit scripts/two_copies.tcl

two-copies:
	@mkdir -p $(PAIR_DIR)
	@for corner in $(PAIR_CORNERS); do \
	    log=$(PAIR_DIR)/$$corner.log; \
	    PAIR_CORNER=$$corner VIEWS_DIR=$(VIEWS_DIR) PAIR_DIR=$(PAIR_DIR) $(PAIR_RUN) > $$log 2>&1; \
	    status=$$?; grep -E '^(two-copies|corner |SS |FF )' $$log; \
	    if [ $$status -ne 0 ]; then echo "two-copies: $$corner failed, log in $$log"; exit 1; fi; \
	done

# The same at SS with the core period cut to 300 ps; it must fail on the chain
two-copies-fail:
	@mkdir -p $(PAIR_DIR)-fail
	if PAIR_CORNER=SS PAIR_CORE_PERIOD=300 VIEWS_DIR=$(VIEWS_DIR) PAIR_DIR=$(PAIR_DIR)-fail $(PAIR_RUN) \
	        > $(PAIR_DIR)-fail/SS.log 2>&1; then \
	    cat $(PAIR_DIR)-fail/SS.log; echo "two-copies-fail: the cut period passed"; exit 1; fi
	grep -E '^(two-copies|SS )' $(PAIR_DIR)-fail/SS.log
	grep -q 'FAIL setup at u_copy1/chain_in' $(PAIR_DIR)-fail/SS.log
	@echo "two-copies-fail: the cut period failed on the chain"
