# Innisfail-DPD build

SHELL := /bin/bash
.DEFAULT_GOAL := place

include flow/config.mk
include tools/pnr.mk

OPENROAD ?= openroad
YOSYS    ?= yosys
PYTHON   ?= python3

# Netlist and constraints
SYNTH_NETLIST := build/dpd/synth/dpd.v
export NETLIST  = $(CURDIR)/$(SYNTH_NETLIST)
export SDC_FILE = $(CURDIR)/constraints/func.sdc

.PHONY: synth floorplan scan_swap pdn place_global scan_stitch place_detail place \
        cts route_global route_detail route finish final picture check-floorplan \
        check-floorplan-fail early pnr-script

# Synthesis
synth:
	@$(MAKE) --no-print-directory -f tools/tools.mk synth

# Layout stages, each rerun only when the content of its inputs changes
COMMON_VARS        = PLATFORM_DIR VT_FLAVOURS DONT_USE_CELLS NUM_CORES
floorplan_VARS     = NETLIST CORE_UTILIZATION CORE_ASPECT CORE_MARGIN DIE_WIDTH_STEP SITE_NAME \
                     SRAM_MASTER SRAM_PAIRS LINE_CHANNEL CELL_CHANNEL CHANNEL_SHRINK PAIR_GAP \
                     MACRO_HALO_X MACRO_HALO_Y TAP_DISTANCE TAP_CELL \
                     RESERVED_M7_OFFSET RESERVED_M7_PITCH PIXEL_PIN_SPAN EDGE_PIN_PITCH SCAN_CHAINS
scan_swap_VARS     = TIE_LO_CELL
pdn_VARS           = RESERVED_M7_OFFSET RESERVED_M7_PITCH
place_global_VARS  = PLACE_DENSITY PLACE_SEED SIGNAL_LAYERS CLOCK_LAYERS LAYER_ADJUSTMENT
scan_stitch_VARS   = SCAN_CHAINS SCAN_ENABLE_FANOUT BUFFER_CELL STRONG_BUFFER_CELL
place_detail_VARS  = SETUP_MARGIN HOLD_MARGIN SIGNAL_LAYERS CLOCK_LAYERS LAYER_ADJUSTMENT
cts_VARS           = CTS_BUFFERS CTS_ROOT_BUFFER CTS_MAX_SKEW CTS_CLUSTER_SIZE SRAM_CLOCK_LEAD \
                     SETUP_MARGIN HOLD_MARGIN SIGNAL_LAYERS CLOCK_LAYERS PNR_CTS_OPTIONS
route_global_VARS  = SIGNAL_LAYERS CLOCK_LAYERS LAYER_ADJUSTMENT SETUP_MARGIN HOLD_MARGIN
route_detail_VARS  = SIGNAL_LAYERS
finish_VARS        = FILL_CELLS SC_GDS KLAYOUT_TECH SRAM_MASTER SIGNAL_LAYERS

# A stage's key hashes its script, the shared procedures, its input database
# and its settings; the stages that time hash the constraints too
timed_stages = place_global scan_stitch place_detail cts route_global route_detail finish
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

floorplan: synth
	$(call run_stage,floorplan,$(NETLIST))

scan_swap: floorplan
	$(call run_stage,scan_swap,$(call stage_db,floorplan))

pdn: scan_swap
	$(call run_stage,pdn,$(call stage_db,scan_swap))

place_global: pdn
	$(call run_stage,place_global,$(call stage_db,pdn))

scan_stitch: place_global
	$(call run_stage,scan_stitch,$(call stage_db,place_global))

place_detail: scan_stitch
	$(call run_stage,place_detail,$(call stage_db,scan_stitch))

place: place_detail

cts: place_detail
	$(call run_stage,cts,$(call stage_db,place_detail))

route_global: cts
	$(call run_stage,route_global,$(call stage_db,cts))

route_detail: route_global
	$(call run_stage,route_detail,$(call stage_db,route_global))

route: route_detail

finish: route_detail
	$(call run_stage,finish,$(call stage_db,route_detail),final)

final: finish

# Picture of the placed layout
PLACED_DEF = $(DPD_BUILD)/place_detail/$(DESIGN_NAME).def
PICTURE    = $(DPD_BUILD)/place_detail/$(DESIGN_NAME).png

picture: place
	mkdir -p $(DPD_BUILD)/picture
	cd $(DPD_BUILD)/picture && QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PLACED_DEF) PICTURE_FILE=$(PICTURE) \
	    taskset -c $(PNR_CPUS) $(OPENROAD) -no_init -exit $(CURDIR)/flow/picture.tcl > picture.log 2>&1 \
	    || { tail -20 picture.log; exit 1; }
	@echo "picture: $(PICTURE)"

# Picture of the routed layout for the README, cells and signal wires without the density map
ROUTED_PICTURE = doc/layout.png

picture-routed:
	mkdir -p $(DPD_BUILD)/picture
	cd $(DPD_BUILD)/picture && QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(DPD_BUILD)/final/$(DESIGN_NAME).def \
	    PICTURE_FILE=$(CURDIR)/$(ROUTED_PICTURE) PICTURE_DENSITY=0 PICTURE_ROUTING=1 PICTURE_WIDTH=700 \
	    taskset -c $(PNR_CPUS) $(OPENROAD) -no_init -exit $(CURDIR)/flow/picture.tcl > picture.log 2>&1 \
	    || { tail -20 picture.log; exit 1; }
	@echo "picture: $(ROUTED_PICTURE)"

# Floorplan and scan targets held against the placed layout
check-floorplan: place
	$(PYTHON) scripts/check_floorplan.py --floorplan $(DPD_BUILD)/floorplan/$(DESIGN_NAME).def \
	    --placed $(PLACED_DEF) --lef $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS)

# The same check on a copy of the placed layout with chain_out_flit[5] one M4 track up; it must fail
MOVED_PIN_DEF = $(DPD_BUILD)/check/moved_pin.def

check-floorplan-fail: place
	mkdir -p $(DPD_BUILD)/check
	awk '/^    - chain_out_flit\[5\] / { moved = 1 } \
	     moved && /FIXED/ { $$5 = $$5 + 48; moved = 0 } { print }' $(PLACED_DEF) > $(MOVED_PIN_DEF)
	if $(PYTHON) scripts/check_floorplan.py --floorplan $(DPD_BUILD)/floorplan/$(DESIGN_NAME).def \
	    --placed $(MOVED_PIN_DEF) --lef $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) > $(DPD_BUILD)/check/moved_pin.log; then \
	    cat $(DPD_BUILD)/check/moved_pin.log; echo "check-floorplan-fail: the moved pin was not found"; exit 1; \
	fi
	grep '^FAIL' $(DPD_BUILD)/check/moved_pin.log
	grep -q '^FAIL east pins opposite west pins' $(DPD_BUILD)/check/moved_pin.log

# Constraints and taps on the placed layout
early: place
	taskset -c $(PNR_CPUS) signoff run signoff/dpd.toml -j $(NUM_CORES) --early $(PLACED_DEF) \
	    --out build/signoff/dpd.early-place

# Run a script of your own with the flow's settings, e.g. make pnr-script SCRIPT=my.tcl
pnr-script:
	$(PNR_RUN) $(SCRIPT)

# Simulation
include tools/sim.mk
RTL_FILES = $(shell $(PYTHON) -c 'import json; print(*json.load(open("design.json"))["files"])')

.PHONY: model units bench xreset scan cases

model:
	$(PYTHON) model/test_model.py

cases:
	$(PYTHON) tests/cases/gen_cases.py

units:
	@for test in tests/unit/run_*.sh; do echo "== $$test"; bash $$test || exit 1; done

bench:
	bash tests/run_bench.sh

xreset:
	$(XRESET_RECIPE)

scan: final
	bash tests/scan/run_scan.sh $(DPD_BUILD)/final/$(DESIGN_NAME).def

# Equivalence of the stitched netlist after global placement with the RTL
equiv-stitched: scan_stitch
	@$(MAKE) --no-print-directory -f tools/tools.mk equiv-placed \
	    PLACED_NETLIST=$(DPD_BUILD)/scan_stitch/$(DESIGN_NAME).v

# Constraints and taps on the stitched layout after global placement
early-stitched: scan_stitch
	taskset -c $(PNR_CPUS) signoff run signoff/dpd.toml -j $(NUM_CORES) \
	    --early $(DPD_BUILD)/scan_stitch/$(DESIGN_NAME).def --out build/signoff/dpd.early-stitch

# Sign-off
.PHONY: signoff signoff-function ci equiv-stitched early-stitched

signoff-function:
	signoff run signoff/dpd.toml --only lock,design,bench,coverage,mutants -j $(NUM_CORES) \
	    --out build/signoff/dpd.function

signoff: final xreset scan
	signoff run signoff/dpd.toml -j $(NUM_CORES)

# What continuous integration runs
ci: model signoff-function xreset scan_stitch equiv-stitched early-stitched place check-floorplan \
    check-floorplan-fail
	@echo "ci: all passed"

# Worst setup path into each unit of the routed layout at SS
stage-paths: final
	mkdir -p $(DPD_BUILD)/report
	STAGE_DEF=$(DPD_BUILD)/final/$(DESIGN_NAME).def STAGE_SPEF=$(DPD_BUILD)/final/$(DESIGN_NAME).spef \
	    taskset -c $(PNR_CPUS) $(OPENROAD) -no_init -threads 2 -exit scripts/stage_paths.tcl \
	    > $(DPD_BUILD)/report/stage_paths.log 2>&1 || { tail -20 $(DPD_BUILD)/report/stage_paths.log; exit 1; }
	grep -A20 '^unit ' $(DPD_BUILD)/report/stage_paths.log

# Cell density and global-route congestion in each SRAM channel
channel-report: route_global
	$(PYTHON) scripts/channel_report.py --def $(PLACED_DEF) --lef $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) \
	    --congestion $(DPD_BUILD)/route_global/congestion.rpt
