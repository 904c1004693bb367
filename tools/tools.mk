# Tool bindings

# Tools
SYNTH := gatesyn
PNR ?= laypnr
SIM ?= poppy
EQUIV := eqcheck

# Settings
SHIFTS ?= 32
SYNTH_THREADS ?= 4
SYNTH_CPUS ?= 8-11
SYNTH_DIR ?= build/dpd/synth
SYNTH_SDC ?= constraints/func.sdc
SYNTH_NETLIST = $(SYNTH_DIR)/dpd.v
PLACED_NETLIST ?= build/dpd/final/dpd.v
SHIFTS_SWEEP ?= 24 26 28 30 32
RTL_FILES ?= $(shell python3 -c 'import json; print(*json.load(open("design.json"))["files"])')

# Run pinned to the synthesis cores
SYNTH_RUN = taskset -c $(SYNTH_CPUS)

# Synthesis, into SYNTH_DIR: dpd.v, dpd.sdc, ref.v, stages/ and reports. A constraint that
# synthesis could not apply is only a warning there, so it fails the recipe here.
SYNTH_RECIPE = mkdir -p $(SYNTH_DIR) && bash -o pipefail -c '$(SYNTH_RUN) $(SYNTH) tools/synth.tcl $(SYNTH_DIR) $(SHIFTS) $(SYNTH_THREADS) $(SYNTH_SDC) $(RTL_FILES) 2>&1 | tee $(SYNTH_DIR)/synth.log' \
    && { ! grep 'Warning: \[SDC-' $(SYNTH_DIR)/synth.log || { rm -f $(SYNTH_NETLIST); echo "synth: constraints not applied"; exit 1; }; }

# Equivalence with the RTL: the synthesized netlist, and a netlist with stitched scan chains
EQUIV_RECIPE = $(SYNTH_RUN) tools/equiv.sh synth $(SYNTH_DIR)
EQUIV_PLACED_RECIPE = $(SYNTH_RUN) tools/equiv.sh scan $(SYNTH_DIR) $(PLACED_NETLIST) $(SHIFTS) $(RTL_FILES)

.PHONY: synth equiv-synth equiv-placed synth-sweep

# Synthesize again only when the content of the RTL, constraints, script or SHIFTS changed
SYNTH_KEY = { sha256sum $(RTL_FILES) $(SYNTH_SDC) tools/synth.tcl | cut -d' ' -f1; echo SHIFTS=$(SHIFTS) DPD_CORE_PERIOD=$(DPD_CORE_PERIOD) DPD_CELL_WD_HOLD=$(DPD_CELL_WD_HOLD); } | sha256sum | cut -d' ' -f1

synth:
	@key=$$($(SYNTH_KEY)); \
	if [ -f $(SYNTH_NETLIST) ] && [ "$$(cat $(SYNTH_DIR)/inputs.sha256 2>/dev/null)" = "$$key" ]; then \
	    echo "synth: inputs unchanged"; \
	else \
	    rm -f $(SYNTH_DIR)/inputs.sha256; echo "synth: running, log in $(SYNTH_DIR)/synth.log"; \
	    $(SYNTH_RECIPE) > /dev/null && echo $$key > $(SYNTH_DIR)/inputs.sha256 && echo "synth: done"; \
	fi

equiv-synth: synth
	$(EQUIV_RECIPE)

equiv-placed: synth
	$(EQUIV_PLACED_RECIPE)

# Cell count and SLVT share for each SHIFTS value
synth-sweep:
	@for shifts in $(SHIFTS_SWEEP); do \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) synth \
	        SHIFTS=$$shifts SYNTH_DIR=build/synth/shifts-$$shifts > /dev/null || exit 1; \
	    echo "SHIFTS=$$shifts: $$(paste -sd' ' build/synth/shifts-$$shifts/vt.txt)"; \
	done
