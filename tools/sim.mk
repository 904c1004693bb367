# Simulator recipes

SIM := poppy

XRESET_DIR := build/xreset

# Run the four-state reset simulation of the RTL
define XRESET_RECIPE
	mkdir -p $(XRESET_DIR)
	$(SIM) sim $(RTL_FILES) tb/models/fakeram7_256x256.v tb/models/ICGx1_ASAP7_75t_L.v \
	    tests/reset/xreset_tb.sv --top xreset_tb --seed 1 > $(XRESET_DIR)/xreset.log 2>&1; \
	    status=$$?; tail -3 $(XRESET_DIR)/xreset.log; \
	    test $$status -eq 0 && grep -q '^XRESET PASS' $(XRESET_DIR)/xreset.log
endef

# Unit benches of the window merger and the finalizer on a copy whose units have
# clock gates and a scan_en port (make units-patched GRADE=lowpower), with the
# kit's gate model. Each bench holds scan_en low: left open, the test enable
# leaves every gate's latch unknown, and the merger's window sums go wrong.
UNITS_SOURCE      ?= $(SOURCE_DIR)
UNITS_PATCHED_DIR ?= build/units-patched
UNITS_BENCHES     ?= merge finalizer
UNITS_SEED        ?= 1
UNIT_GATE_MODEL    = tb/models/ICGx1_ASAP7_75t_L.v
merge_UNIT         = dpd_window_merge
finalizer_UNIT     = dpd_finalizer

# Arguments: bench (merge or finalizer)
define unit_gated
log=$$out/$(1).log; start=$$(date +%s); \
echo "units-patched: $(1) bench on $$src/rtl/$($(1)_UNIT).v, log in $$log"; \
$(SIM) sim --threads 1 +define+SCAN_EN_PORT $$src/rtl/$($(1)_UNIT).v $$src/rtl/dpd_clock_gate.v \
    $$src/$(UNIT_GATE_MODEL) $$src/tests/unit/$(1)_tb.sv --top $(1)_tb --seed $(UNITS_SEED) +seed=$(UNITS_SEED) \
    > $$log 2>&1; status=$$?; seconds=$$(( $$(date +%s) - start )); \
grep -E '^(ERROR|FATAL|Error)' $$log | head -5; \
grep -E '^$(1)_tb: .*(flits|cells) and [0-9]+ (frame ends|tokens) checked' $$log; \
if [ $$status -eq 0 ] && grep -q '^$(1)_tb: PASS$$' $$log && ! grep -q '^ERROR' $$log; then \
    echo "units-patched: $(1) passed in $$seconds s"; \
else \
    echo "units-patched: $(1) FAILED (exit $$status) in $$seconds s"; failed=$$((failed + 1)); \
fi;
endef

.PHONY: units-patched units-patched-fail

units-patched: $(if $(PATCHED),eco-source)
	@src=$(UNITS_SOURCE); out=$(UNITS_PATCHED_DIR); failed=0; \
	[ -d $$src/rtl ] || { echo "units-patched: no source folder $$src/rtl"; exit 1; }; \
	for file in rtl/dpd_clock_gate.v $(UNIT_GATE_MODEL) \
	        $(foreach bench,$(UNITS_BENCHES),rtl/$($(bench)_UNIT).v tests/unit/$(bench)_tb.sv); do \
	    [ -s $$src/$$file ] || { echo "units-patched: no $$src/$$file"; exit 1; }; \
	done; \
	for unit in $(foreach bench,$(UNITS_BENCHES),$($(bench)_UNIT)); do \
	    grep -qE '^ *input +wire +scan_en,' $$src/rtl/$$unit.v \
	        || { echo "units-patched: $$src/rtl/$$unit.v has no scan_en port, so it is no gated copy"; exit 1; }; \
	done; \
	mkdir -p $$out; \
	$(foreach bench,$(UNITS_BENCHES),$(call unit_gated,$(bench))) \
	if [ $$failed -ne 0 ]; then echo "units-patched: $$failed of $(words $(UNITS_BENCHES)) benches FAILED on $$src"; exit 1; fi; \
	echo "units-patched: passed ($(UNITS_BENCHES)) on $$src"

# The merger's bench on a copy with UNITS_PATCHED_FAULT, then on the same copy
# without the gate model, then the finalizer's bench on a copy with
# UNITS_GATE_FAULT, whose cells come out right; each must fail
UNITS_PATCHED_FAULT ?= tests/faults/lowpower_divide_gate_no_load.patch
UNITS_GATE_FAULT    ?= tests/faults/lowpower_fit_gate_open.patch
UNITS_FAULT_DIR      = $(UNITS_PATCHED_DIR)/fail

units-patched-fail: $(if $(PATCHED),eco-source)
	@rm -rf $(UNITS_FAULT_DIR); mkdir -p $(UNITS_FAULT_DIR)/copy/tb $(UNITS_FAULT_DIR)/copy/tests
	@[ -d $(UNITS_SOURCE)/rtl ] || { echo "units-patched-fail: no source folder $(UNITS_SOURCE)/rtl"; exit 1; }
	@cp -r $(UNITS_SOURCE)/rtl $(UNITS_FAULT_DIR)/copy/ && cp -r $(UNITS_SOURCE)/tb/models $(UNITS_FAULT_DIR)/copy/tb/ \
	    && cp -r $(UNITS_SOURCE)/tests/unit $(UNITS_FAULT_DIR)/copy/tests/
	@patch -d $(UNITS_FAULT_DIR)/copy -p1 -s -f --no-backup-if-mismatch < $(UNITS_PATCHED_FAULT) \
	    || { echo "units-patched-fail: $(UNITS_PATCHED_FAULT) does not apply"; exit 1; }
	@if $(MAKE) --no-print-directory units-patched UNITS_SOURCE=$(UNITS_FAULT_DIR)/copy UNITS_BENCHES=merge \
	        UNITS_PATCHED_DIR=$(UNITS_FAULT_DIR)/fault > $(UNITS_FAULT_DIR)/fault.log 2>&1; then \
	    cat $(UNITS_FAULT_DIR)/fault.log; echo "units-patched-fail: the faulty merger passed"; exit 1; fi
	@grep -m 2 '^ERROR: flit' $(UNITS_FAULT_DIR)/fault/merge.log; grep -E '^(units-patched|merge_tb: [0-9]+ flits)' $(UNITS_FAULT_DIR)/fault.log
	@grep -q '^ERROR: flit' $(UNITS_FAULT_DIR)/fault/merge.log \
	    || { echo "units-patched-fail: the faulty merger failed for another reason"; exit 1; }
	@rm $(UNITS_FAULT_DIR)/copy/$(UNIT_GATE_MODEL)
	@if $(MAKE) --no-print-directory units-patched UNITS_SOURCE=$(UNITS_FAULT_DIR)/copy UNITS_BENCHES=merge \
	        UNITS_PATCHED_DIR=$(UNITS_FAULT_DIR)/missing > $(UNITS_FAULT_DIR)/missing.log 2>&1; then \
	    cat $(UNITS_FAULT_DIR)/missing.log; echo "units-patched-fail: the copy without the gate model passed"; exit 1; fi
	@grep '^units-patched' $(UNITS_FAULT_DIR)/missing.log
	@grep -q '^units-patched: no .*/$(notdir $(UNIT_GATE_MODEL))$$' $(UNITS_FAULT_DIR)/missing.log \
	    || { echo "units-patched-fail: the copy without the gate model failed for another reason"; exit 1; }
	@mkdir -p $(UNITS_FAULT_DIR)/gate/tb $(UNITS_FAULT_DIR)/gate/tests
	@cp -r $(UNITS_SOURCE)/rtl $(UNITS_FAULT_DIR)/gate/ && cp -r $(UNITS_SOURCE)/tb/models $(UNITS_FAULT_DIR)/gate/tb/ \
	    && cp -r $(UNITS_SOURCE)/tests/unit $(UNITS_FAULT_DIR)/gate/tests/
	@patch -d $(UNITS_FAULT_DIR)/gate -p1 -s -f --no-backup-if-mismatch < $(UNITS_GATE_FAULT) \
	    || { echo "units-patched-fail: $(UNITS_GATE_FAULT) does not apply"; exit 1; }
	@if $(MAKE) --no-print-directory units-patched UNITS_SOURCE=$(UNITS_FAULT_DIR)/gate UNITS_BENCHES=finalizer \
	        UNITS_PATCHED_DIR=$(UNITS_FAULT_DIR)/open > $(UNITS_FAULT_DIR)/open.log 2>&1; then \
	    cat $(UNITS_FAULT_DIR)/open.log; echo "units-patched-fail: the finalizer with its fit gate open passed"; exit 1; fi
	@grep -m 2 '^ERROR: fit clock' $(UNITS_FAULT_DIR)/open/finalizer.log; \
	    grep -E '^(units-patched|finalizer_tb: SHIFTS [0-9]+: [0-9]+ cells)' $(UNITS_FAULT_DIR)/open.log
	@grep -q '^ERROR: fit clock rose' $(UNITS_FAULT_DIR)/open/finalizer.log \
	    || { echo "units-patched-fail: the finalizer with its fit gate open failed for another reason"; exit 1; }
	@echo "units-patched-fail: the faulty merger, the copy without the gate model and the open fit gate failed"

# The input unit's bench in four states, beside its two-state run in make units
INPUT_FOUR_STATE_DIR = $(DPD_BUILD)/check/input-four-state

.PHONY: input-four-state

input-four-state: $(if $(PATCHED),eco-source)
	@mkdir -p $(INPUT_FOUR_STATE_DIR); start=$$(date +%s); log=$(INPUT_FOUR_STATE_DIR)/input.log; \
	$(SIM) sim --threads 1 $(SOURCE_DIR)/rtl/dpd_input.v $(SOURCE_DIR)/tests/unit/input_tb.sv --top input_tb \
	    --seed $(UNITS_SEED) +seed=$(UNITS_SEED) > $$log 2>&1; status=$$?; seconds=$$(( $$(date +%s) - start )); \
	grep -E '^(ERROR|FATAL)' $$log | head -5; grep -E '^input_tb: [0-9]+ cycles' $$log; \
	if [ $$status -eq 0 ] && grep -q '^input_tb: PASS$$' $$log; then \
	    echo "input-four-state: passed in $$seconds s"; \
	else \
	    echo "input-four-state: FAILED (exit $$status) in $$seconds s"; exit 1; \
	fi
