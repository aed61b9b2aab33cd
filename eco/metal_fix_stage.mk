# Metal fix of the ECO top on its spare cells
# The fix starts from the ECO top's final layout and keeps every cell where it is. Its spares and
# their connections come from eco/metal_fix/logic.txt by query (scripts/metal_fix_plan.py), and the
# committed eco/metal_fix/connections.txt must be what the query gives. Only the changed nets are
# routed on FIX_LAYERS, while every other wire is held.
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
# into the patched layout. A net of the design that only gains pins keeps its wires, and its new
# pins are routed as a branch from one of its pins, the nearest unless FIX_ANCHORS names another.
# From the nearest pins, the branch of held_uncorrectable[3] left a Metal2 spacing fault beside
# the held via at _06228_/A2 (sign-off's routing check), and that of net14 (psel) a Metal1
# spacing fault at its input buffer's output, so these two start from other loads.
FIX_ANCHORS := u_event_sync.held_uncorrectable[3]=_06229_/B net14=_10285_/A
# The scratch layout's violations between a held net and its branch are no faults, so the route
# step leaves them to the splice, which fails on any other, and sign-off's routing and DRC checks
# judge the spliced layout.
FIX_ROUTE_CHECKS := antennas
$(FIX_TOP)/scratch.def: $(FIX_TOP)/patched.def scripts/metal_fix_route.py eco/metal_fix_stage.mk
	$(PYTHON) scripts/metal_fix_route.py hold --def $< --lef $(FIX_TECH_LEF) --changed $(FIX_TOP)/changed_nets.txt \
	  --original $(ECO)/gccd/7_final.def --output $@ --branches $(FIX_TOP)/branches.txt $(addprefix --anchor ,$(FIX_ANCHORS))
$(FIX_TOP)/route.sig: $(FIX_TOP)/scratch.def eco/metal_fix_route.tcl $(call SHARED_FLOW,gccd) $(LAYOUT_SCRIPTS) FORCE
	$(call signature,$(filter-out FORCE,$^),$(LAYOUT_VERSION) $(FIX_LAYERS))
$(FIX_TOP)/fix_routed.def: $(FIX_TOP)/route.sig
	$(call lay_out_in,gccd,$(FIX_TOP),eco/metal_fix_route.tcl,$(FIX_ROUTE_CHECKS),$(FIX_ENVIRONMENT) GCCD_SCRATCH=$(FIX_TOP)/scratch.def GCCD_FIX_LAYERS=$(FIX_LAYERS),fix_route)
	$(call written,$@)
$(FIX_TOP)/6_route.def: $(FIX_TOP)/fix_routed.def scripts/metal_fix_route.py $(ECO)/gccd/7_final.def
	$(PYTHON) scripts/metal_fix_route.py splice --def $(FIX_TOP)/patched.def --routed $< \
	  --changed $(FIX_TOP)/changed_nets.txt --original $(ECO)/gccd/7_final.def --branches $(FIX_TOP)/branches.txt \
	  --drc $(FIX_TOP)/fix_route_drc.rpt --output $@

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

# Own checks on the fixed strip
# The spares against the ECO's plan and the fix's connections; the self-test must see the check
# fail on copies with a spare missing, a spare wired, a plan short of a master and a used spare
# left on its tie cell.
FIX_SPARES_ARGUMENTS = --level gccd --plan $(ECO)/gccd/spares_plan.txt --def $(FIX_TOP)/7_final.def \
  --lef $(SPARES_LEF) --lef $(FIX_LANE)/gccd_lane.lef --fix $(FIX_CONNECTIONS)
spares-metal-fix: $(FIX_TOP)/7_final.def scripts/check_spares.py $(FIX_CONNECTIONS)
	$(PYTHON) scripts/check_spares.py $(FIX_SPARES_ARGUMENTS)
spares-selftest-metal-fix: $(FIX_TOP)/7_final.def scripts/check_spares.py $(FIX_CONNECTIONS)
	$(PYTHON) scripts/check_spares.py $(FIX_SPARES_ARGUMENTS) --selftest $(FIX)/spares_selftest

# The floorplan and scan check, with the spliced spare flop on the pclk chain
check-metal-fix: $(FIX_TOP)/7_final.def $(FIX_LANE)/gccd_lane.lef
	$(PYTHON) scripts/check_floorplan.py gccd --def $(FIX_TOP)/7_final.def --final --lane-lef $(FIX_LANE)/gccd_lane.lef \
	  --fix $(FIX_CONNECTIONS)

# Flat timing and the tree check of the fixed strip with the ECO lane
FLAT_TIMING_FIX := $(FIX)/flat_timing
$(foreach mode,$(FLAT_TIMING_MODES),$(foreach corner,$(FLAT_TIMING_CORNERS),\
  $(eval $(call flat_timing_run,gccd,$(mode),$(corner),$(FIX),$(FLAT_TIMING_FIX),$(ECO_ENVIRONMENT)))))
$(foreach corner,$(FLAT_TIMING_CORNERS),\
  $(eval $(call flat_timing_run,gccd_lane,func,$(corner),$(FIX),$(FLAT_TIMING_FIX),$(ECO_ENVIRONMENT))))
$(call flat_timing_runs,$(FLAT_TIMING_FIX)) $(call clock_tree_runs,$(FLAT_TIMING_FIX)): $(FIX_TOP)/7_final.spef $(FIX_LANE_FILES)
flat-timing-metal-fix: $(call flat_timing_runs,$(FLAT_TIMING_FIX))
	@for run in $(basename $^); do echo "$$(basename $$run): $$(tail -n 2 $$run.txt | paste -sd " ")"; done
clock-tree-metal-fix: scripts/clock_tree.py $(call clock_tree_runs,$(FLAT_TIMING_FIX))
	$(call clock_tree_check,$(FLAT_TIMING_FIX))

# Hand-off views of the fixed top, and its LEF and Liberty against its layout
HANDOFF_SOURCE_metal_fix := $(FIX)
HANDOFF_ENVIRONMENT_metal_fix = $(ECO_ENVIRONMENT)
VIEWS_PLATFORM_metal_fix := $(KIT_UPDATE)/flow/platforms/ihp-sg13g2
VIEWS_LANE_metal_fix := $(FIX_LANE)
VIEWS_TARGET_metal_fix := views-metal-fix
$(eval $(call handoff_rules,metal_fix,gccd))
$(eval $(call handoff_top_views,metal_fix))
$(eval $(call views_rules,metal_fix))
handoff: $(HANDOFF_FILES_metal_fix_gccd)
handoff-metal-fix: $(HANDOFF_FILES_metal_fix_gccd)
	@cd $(HANDOFF)/metal_fix && find . -type f ! -name '*.log' ! -name '*.json' | sort | xargs ls -l | awk '{print $$5, $$9}'

.PHONY: spares-metal-fix spares-selftest-metal-fix check-metal-fix flat-timing-metal-fix clock-tree-metal-fix handoff-metal-fix views-metal-fix

include tools/metal_fix_checks.mk

# Timing through the counters' clear pins into the read data, which the timer leaves out by
# default: setup at the slow corner, hold at the fast one. The self-test must see a 2 ns bound fail.
CLEAR_TIMING := $(FIX)/clear_timing
CLEAR_TIMING_ENVIRONMENT = GCCD_BUILD=$(FIX_TOP) GCCD_LANE=$(FIX_LANE) GCCD_KIT=$(KIT_UPDATE)/kit GCCD_SDC=$(SDC_gccd)
CLEAR_TIMING_INPUTS = $(FIX_TOP)/7_final.v $(FIX_TOP)/7_final.spef $(FIX_LANE_FILES) scripts/clear_timing.tcl $(SDC_gccd)
clear-timing-metal-fix: $(CLEAR_TIMING_INPUTS)
	@mkdir -p $(CLEAR_TIMING)
	@for corner in slow fast; do \
	  $(CLEAR_TIMING_ENVIRONMENT) GCCD_CORNER=$$corner GCCD_REPORT=$(CLEAR_TIMING)/$$corner.txt \
	    $(STA) -no_init -exit scripts/clear_timing.tcl > $(CLEAR_TIMING)/$$corner.log 2>&1 \
	    || { tail -n 5 $(CLEAR_TIMING)/$$corner.log; exit 1; }; \
	  cat $(CLEAR_TIMING)/$$corner.txt; \
	done
clear-timing-selftest-metal-fix: $(CLEAR_TIMING_INPUTS)
	@mkdir -p $(CLEAR_TIMING)
	@if $(CLEAR_TIMING_ENVIRONMENT) GCCD_CORNER=slow GCCD_REPORT=$(CLEAR_TIMING)/selftest.txt GCCD_CLEAR_SELFTEST=1 \
	    $(STA) -no_init -exit scripts/clear_timing.tcl > $(CLEAR_TIMING)/selftest.log 2>&1; then \
	  echo "the clear timing check passed under a 2 ns bound"; exit 1; \
	fi; \
	grep -q "^CLEAR TIMING FAIL: setup slack" $(CLEAR_TIMING)/selftest.txt \
	  || { echo "the clear timing check failed for another reason:"; tail -n 5 $(CLEAR_TIMING)/selftest.log; exit 1; }
	@cat $(CLEAR_TIMING)/selftest.txt
.PHONY: clear-timing-metal-fix clear-timing-selftest-metal-fix

# The fixed top's release run, with no open item allowed, in a folder of its own
signoff-release-metal-fix: metal-fix $(FIX_TOP)/1_synth.v
	$(SIGNOFF) run signoff/gccd_metal_fix.toml --release --out $(BUILD)/signoff_release/gccd_metal_fix

# Picture of the fixed strip
$(FIX_TOP)/gccd_7_final.png: $(FIX_TOP)/7_final.def flow/picture.tcl
	@echo "picture of the metal-fixed gccd"
	@GCCD_DESIGN=gccd GCCD_BUILD=$(FIX_TOP) GCCD_PICTURE_STAGE=7_final \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit flow/picture.tcl \
	  > $(FIX_TOP)/picture_final.log 2>&1 || { tail -n 20 $(FIX_TOP)/picture_final.log; exit 1; }
.PHONY: signoff-release-metal-fix

# Before-and-after table of the fix from the two tops' whole sign-off runs, for the run record
metal-fix-table: scripts/metal_fix_table.py
	$(PYTHON) scripts/metal_fix_table.py --before $(BUILD)/signoff/gccd_eco/report.json \
	  --after $(BUILD)/signoff/gccd_metal_fix/report.json --before-def $(ECO)/gccd/7_final.def \
	  --after-def $(FIX_TOP)/7_final.def --connections $(FIX_CONNECTIONS) --run "$(RUN)" > $(FIX)/fix_table.rst
	@cat $(FIX)/fix_table.rst
.PHONY: metal-fix-table

# Map of the fix in the top region: its spares in green and its new wires in white, at 0.5 um a
# pixel, from 860 um up to the north edge
$(FIX)/gccd_metal_fix.png: $(FIX_TOP)/7_final.def $(ECO)/gccd/7_final.def scripts/spares_map.py $(FIX_CONNECTIONS)
	$(PYTHON) scripts/spares_map.py --def $(FIX_TOP)/7_final.def --before $(ECO)/gccd/7_final.def \
	  --lef $(SPARES_LEF) --lef $(KIT_REF)/sg13g2_sram/lef/$(SRAM).lef --lef $(ECO_LANE)/gccd_lane.lef \
	  --fix $(FIX_CONNECTIONS) --scale 0.5 --window 3380 860 3720 1540 --output $@
metal-fix-map: $(FIX)/gccd_metal_fix.png
.PHONY: metal-fix-map
