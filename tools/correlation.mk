# Flow against sign-off on the worst setup paths of each ECO level, slow corner, func mode

# The build that holds the ECO layouts and the updated kit, its sign-off out folders, and ours
CORRELATION_BUILD ?= $(BUILD)
CORRELATION_SIGNOFF_gccd_lane ?= $(CORRELATION_BUILD)/signoff/gccd_lane_eco
CORRELATION_SIGNOFF_gccd ?= $(CORRELATION_BUILD)/signoff/gccd_eco
CORRELATION := $(BUILD)/correlation/eco

# The session reads the layout with the flow's copy of the updated kit, as the ECO stage does, and
# ends on the final stage's clock and timing checks of the level.
correlation_environment = FLOW_HOME=$(abspath $(CORRELATION_BUILD))/eco/kit_update/flow \
  GCCD_ECO=$(abspath $(CORRELATION_BUILD))/eco GCCD_THROUGH=$(CORRELATION)/$(1)/through.txt

.PHONY: correlation-eco-gccd_lane correlation-eco-gccd correlation-eco-selftest
correlation-eco-gccd_lane correlation-eco-gccd: correlation-eco-%: scripts/eco_correlation.py scripts/eco_paths.tcl
	@rm -rf $(CORRELATION)/$*
	@mkdir -p $(CORRELATION)/$*
	@$(PYTHON) scripts/eco_correlation.py through --signoff $(CORRELATION_SIGNOFF_$*) --output $(CORRELATION)/$*/through.txt
	$(call lay_out_in,$*,$(CORRELATION)/$*,scripts/eco_paths.tcl,$(filter clocked timed,$(FINAL_CHECKS_$*)),$(call correlation_environment,$*),eco_paths)
	@$(PYTHON) scripts/eco_correlation.py table --signoff $(CORRELATION_SIGNOFF_$*) --reports $(CORRELATION)/$* \
	  --output $(CORRELATION)/$*.txt
	@rm -f $(CORRELATION)/$*/eco_nominal.spef $(CORRELATION)/$*/eco_slow.spef

# The table must fail on a path removed, a pin renamed or missing, a line it cannot read and a report missing.
# This reads the lane's last session, so correlation-eco-gccd_lane runs first.
correlation-eco-selftest: scripts/eco_correlation.py
	@test -f $(CORRELATION)/gccd_lane/inputs.txt || { echo "no session in $(CORRELATION)/gccd_lane, run make correlation-eco-gccd_lane"; exit 1; }
	$(PYTHON) scripts/eco_correlation.py selftest --signoff $(CORRELATION_SIGNOFF_gccd_lane) --reports $(CORRELATION)/gccd_lane
