# The scan shift check through the metal fix's lengthened pclk chain, in the simulator
.PHONY: scan-metal-fix
scan-metal-fix: $(FIX_TOP)/7_final.v $(FIX_LANE)/7_final.v $(FIX_CONNECTIONS)
	SIMULATOR='$(CHECK_SIMULATOR)' $(PYTHON) tests/scan/run.py gccd --netlist $(FIX_TOP)/7_final.v --netlist $(FIX_LANE)/7_final.v \
	  --fix $(FIX_CONNECTIONS) --work $(BUILD)/checks/scan/metal_fix_gccd
