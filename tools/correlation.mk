# Flow against sign-off on the worst paths of each ECO level, func mode: setup at the slow corner, hold at the fast one

# The build that holds the ECO layouts and the updated kit, its sign-off out folders, and ours
CORRELATION_BUILD ?= $(BUILD)
CORRELATION_SIGNOFF_gccd_lane ?= $(CORRELATION_BUILD)/signoff/gccd_lane_eco
CORRELATION_SIGNOFF_gccd ?= $(CORRELATION_BUILD)/signoff/gccd_eco
CORRELATION := $(BUILD)/correlation/eco
CORRELATION_CORNER_setup := slow
CORRELATION_CORNER_hold := fast

# The session reads the layout with the flow's copy of the updated kit, as the ECO stage does, and
# ends on the final stage's clock and timing checks of the level. One session a check.
# $(1): level, $(2): check
correlation_environment = FLOW_HOME=$(abspath $(CORRELATION_BUILD))/eco/kit_update/flow \
  GCCD_ECO=$(abspath $(CORRELATION_BUILD))/eco GCCD_THROUGH=$(CORRELATION)/$(1)/$(2)/through.txt \
  GCCD_CORNER=$(CORRELATION_CORNER_$(2))

.PHONY: correlation-eco-gccd_lane correlation-eco-gccd correlation-eco-selftest
correlation-eco-gccd_lane correlation-eco-gccd: correlation-eco-%: scripts/eco_correlation.py scripts/eco_paths.tcl
	@rm -rf $(CORRELATION)/$*
	@mkdir -p $(CORRELATION)/$*
	@$(PYTHON) scripts/eco_correlation.py through --signoff $(CORRELATION_SIGNOFF_$*) --check setup \
	  --output $(CORRELATION)/$*/setup/through.txt
	@$(PYTHON) scripts/eco_correlation.py through --signoff $(CORRELATION_SIGNOFF_$*) --check hold \
	  --output $(CORRELATION)/$*/hold/through.txt
	$(call lay_out_in,$*,$(CORRELATION)/$*/setup,scripts/eco_paths.tcl,$(filter clocked timed,$(FINAL_CHECKS_$*)),$(call correlation_environment,$*,setup),eco_paths)
	@rm -f $(CORRELATION)/$*/setup/eco_nominal.spef $(CORRELATION)/$*/setup/eco_slow.spef
	$(call lay_out_in,$*,$(CORRELATION)/$*/hold,scripts/eco_paths.tcl,$(filter clocked timed,$(FINAL_CHECKS_$*)),$(call correlation_environment,$*,hold),eco_paths)
	@rm -f $(CORRELATION)/$*/hold/eco_nominal.spef $(CORRELATION)/$*/hold/eco_fast.spef
	@$(PYTHON) scripts/eco_correlation.py table --signoff $(CORRELATION_SIGNOFF_$*) --reports $(CORRELATION)/$* \
	  --output $(CORRELATION)/$*.txt

# The tables must fail on a path removed, a pin renamed or missing, a line they cannot read, a report
# missing and a flow report of the wrong check, in setup and in hold, and on a sign-off run of another
# layout. This reads the lane's last sessions, so correlation-eco-gccd_lane runs first.
correlation-eco-selftest: scripts/eco_correlation.py
	@test -f $(CORRELATION)/gccd_lane/setup/inputs.txt -a -f $(CORRELATION)/gccd_lane/hold/inputs.txt \
	  || { echo "no sessions in $(CORRELATION)/gccd_lane, run make correlation-eco-gccd_lane"; exit 1; }
	$(PYTHON) scripts/eco_correlation.py selftest --signoff $(CORRELATION_SIGNOFF_gccd_lane) --reports $(CORRELATION)/gccd_lane
