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
