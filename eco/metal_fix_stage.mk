# Metal fix of the ECO top on its spare cells
# The fix starts from the ECO top's final layout and keeps every cell where it is. Its spares and
# their connections come from eco/metal_fix/logic.txt by query (scripts/metal_fix_plan.py), and the
# committed eco/metal_fix/connections.txt must be what the query gives. Only the changed nets are
# routed again, on FIX_LAYERS, while every other wire is held.
FIX := $(BUILD)/metal_fix
FIX_TOP := $(FIX)/gccd
FIX_LANE := $(FIX)/gccd_lane
FIX_LOGIC := eco/metal_fix/logic.txt
FIX_CONNECTIONS := eco/metal_fix/connections.txt
FIX_LAYERS := Metal1-Metal4
FIX_TECH_LEF := $(KIT_UPDATE)/flow/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
FIX_ENVIRONMENT = $(ECO_ENVIRONMENT) GCCD_ECO_TOP=$(ECO)/gccd GCCD_CONNECTIONS=$(FIX_CONNECTIONS)

# The ECO lane beside the fixed top, which reads its lane from its own parent folder
FIX_LANE_FILES := $(addprefix $(FIX_LANE)/,gccd_lane.lef $(foreach corner,$(LANE_CORNERS),gccd_lane_$(corner).lib) \
  7_final.def 7_final.gds 7_final.v 7_final.spef)
$(FIX_LANE_FILES): $(FIX_LANE)/%: $(ECO_LANE)/%
	@mkdir -p $(@D) && cp $< $@

# Spares and connections by query
$(FIX)/connections.txt: scripts/metal_fix_plan.py $(FIX_LOGIC) $(ECO)/gccd/7_final.def $(ECO)/gccd/spares_plan.txt
	@mkdir -p $(@D)
	$(PYTHON) scripts/metal_fix_plan.py --logic $(FIX_LOGIC) --def $(ECO)/gccd/7_final.def \
	  --plan $(ECO)/gccd/spares_plan.txt --output $@
metal-fix-plan: $(FIX)/connections.txt
	@diff $(FIX_CONNECTIONS) $< > $<.diff || { echo "$(FIX_CONNECTIONS) differs from the query's result:"; head -n 20 $<.diff; exit 1; }
	@echo "$(FIX_CONNECTIONS) is the query's result"

# Step 1: the new connections, and the changed nets without wires
$(FIX_TOP)/apply.sig: eco/metal_fix_apply.tcl $(FIX_CONNECTIONS) $(ECO)/gccd/7_final.odb $(FIX_LANE_FILES) \
    $(call SHARED_FLOW,gccd) $(LAYOUT_SCRIPTS) $(KIT_UPDATE)/kit_update.txt FORCE
	$(call signature,$(filter-out FORCE,$^),$(LAYOUT_VERSION))
$(FIX_TOP)/patched.def $(FIX_TOP)/changed_nets.txt &: $(FIX_TOP)/apply.sig
	$(call lay_out_in,gccd,$(FIX_TOP),eco/metal_fix_apply.tcl,,$(FIX_ENVIRONMENT),fix_apply)
	$(call written,$(FIX_TOP)/patched.def $(FIX_TOP)/changed_nets.txt)

# Step 2: every other net held as special wiring, the changed nets routed, and their wires spliced
# into the patched layout
$(FIX_TOP)/scratch.def: $(FIX_TOP)/patched.def scripts/metal_fix_route.py
	$(PYTHON) scripts/metal_fix_route.py hold --def $< --lef $(FIX_TECH_LEF) --changed $(FIX_TOP)/changed_nets.txt --output $@
$(FIX_TOP)/route.sig: $(FIX_TOP)/scratch.def eco/metal_fix_route.tcl $(call SHARED_FLOW,gccd) $(LAYOUT_SCRIPTS) FORCE
	$(call signature,$(filter-out FORCE,$^),$(LAYOUT_VERSION) $(FIX_LAYERS))
$(FIX_TOP)/fix_routed.def: $(FIX_TOP)/route.sig
	$(call lay_out_in,gccd,$(FIX_TOP),eco/metal_fix_route.tcl,,$(FIX_ENVIRONMENT) GCCD_SCRATCH=$(FIX_TOP)/scratch.def GCCD_FIX_LAYERS=$(FIX_LAYERS),fix_route)
	$(call written,$@)
$(FIX_TOP)/6_route.def: $(FIX_TOP)/fix_routed.def scripts/metal_fix_route.py
	$(PYTHON) scripts/metal_fix_route.py splice --def $(FIX_TOP)/patched.def --routed $< \
	  --changed $(FIX_TOP)/changed_nets.txt --output $@

# Step 3: final views, extracted timing and the GDS
$(FIX_TOP)/7_final.sig: $(FIX_TOP)/6_route.def eco/metal_fix_final.tcl $(FIX_LANE_FILES) $(call SHARED_FLOW,gccd) \
    $(LAYOUT_SCRIPTS) $(SDC_gccd) $(SIGNOFF_PROCS) FORCE
	$(call signature,$(filter-out FORCE,$^),$(LAYOUT_VERSION))
$(FIX_TOP)/7_final.odb $(FIX_TOP)/7_final.def $(FIX_TOP)/7_final.gds $(FIX_TOP)/7_final.v $(FIX_TOP)/7_final.spef &: $(FIX_TOP)/7_final.sig
	$(call lay_out_in,gccd,$(FIX_TOP),eco/metal_fix_final.tcl,$(FINAL_CHECKS_gccd),$(FIX_ENVIRONMENT),final)
	$(call written,$(FIX_TOP)/7_final.odb $(FIX_TOP)/7_final.def $(FIX_TOP)/7_final.gds $(FIX_TOP)/7_final.v)

metal-fix: $(FIX_TOP)/7_final.def $(FIX_TOP)/7_final.gds
.PHONY: metal-fix metal-fix-plan

# The patched RTL, synthesised as the frozen top was, for the sign-off's equivalence proof
$(FIX_TOP)/1_synth.sig: $(METAL_FIX_SOURCE)/files.txt $(SYNTHESIS_SCRIPTS) $(SDC_gccd) $(SIGNOFF_PROCS) \
    $(FIX_LANE)/gccd_lane_slow.lib $(FIX_LANE)/gccd_lane.lef FORCE
	$(call signature,$(filter-out FORCE,$^) $(RTL_gccd_metal_fix),$(SYNTHESIS_VERSION))
$(FIX_TOP)/1_synth.v: $(FIX_TOP)/1_synth.sig
	@printf '%s\n' $(RTL_gccd_metal_fix) > $(FIX_TOP)/rtl.f
	$(call synthesize_in,$(FIX_TOP),$(FIX_TOP)/rtl.f)
	$(call written,$@)
synth-metal-fix: $(FIX_TOP)/1_synth.v

# The fixed netlist against the patched RTL
equiv-metal-fix: $(FIX_TOP)/7_final.v $(FIX_TOP)/1_synth.v $(FIX_LANE)/gccd_lane_slow.lib
	$(call prove,gccd,$(FIX_TOP)/7_final.v,equiv_final,$(FIX_TOP)/equiv_final,$(FIX_LANE)/gccd_lane_slow.lib,$(RTL_gccd_metal_fix),$(FIX_TOP)/synth_stages)

signoff-metal-fix: metal-fix $(FIX_TOP)/1_synth.v
	$(SIGNOFF) run signoff/gccd_metal_fix.toml $(SIGNOFF_OPTIONS) $(SIGNOFF_OPTIONS_gccd)
.PHONY: synth-metal-fix equiv-metal-fix signoff-metal-fix
