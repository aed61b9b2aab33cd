# Homburg-GCCD: model, benches, layout flow and sign-off

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
.DEFAULT_GOAL := help

PYTHON ?= python3
SIGNOFF ?= signoff
OPENROAD ?= openroad
STA ?= sta
THREADS ?= 4
BUILD := build

empty :=
space := $(empty) $(empty)
comma := ,

# Levels, lane first
LEVELS := gccd_lane gccd

# Sources, as each level's design description lists them
json_value = $(shell $(PYTHON) -c "import json; value = json.load(open('designs/$(1).json'))$(2); print(value if isinstance(value, str) else ' '.join(value))")
RTL_gccd_lane := $(call json_value,gccd_lane,['files'])
RTL_gccd := $(call json_value,gccd,['files'])
BENCH_gccd_lane := $(call json_value,gccd_lane,['bench']['files'])
BENCH_gccd := $(call json_value,gccd,['bench']['files'])
BENCH_TOP_gccd_lane := $(call json_value,gccd_lane,['bench']['top'])
BENCH_TOP_gccd := $(call json_value,gccd,['bench']['top'])
PERIOD_gccd_lane := 6.45
PERIOD_gccd := 6.45
CLOCKS_gccd_lane := clk
CLOCKS_gccd := clk pclk

UNIT_BENCHES := $(wildcard tb/unit/*_tb.sv)
BENCH_PACKAGES := $(wildcard tb/*_pkg.sv)

SDC_gccd_lane := flow/constraints/gccd_lane.sdc
SDC_gccd := flow/constraints/gccd.sdc
SIGNOFF_PROCS := /opt/signoff/sdc.tcl

# Lane views at the top, from the finished lane, since the top's clock tree needs the lane's latency
LANE := $(BUILD)/gccd_lane
LANE_CORNERS := slow typ fast
LANE_ABSTRACT_STAGE ?= 7_final
LANE_VIEWS := $(LANE)/gccd_lane.lef $(foreach corner,$(LANE_CORNERS),$(LANE)/gccd_lane_$(corner).lib)
LANE_LIBERTY_gccd := $(LANE)/gccd_lane_slow.lib

# Kit-update ECO folders, which the make include's flat timing also reads
ECO := $(BUILD)/eco
KIT_UPDATE := $(ECO)/kit_update
BANNED := eco/banned_cells.txt
ECO_ENVIRONMENT := FLOW_HOME=$(abspath $(KIT_UPDATE))/flow GCCD_BANNED=$(BANNED)

include tools/tools.mk
include tools/correlation.mk

# Layout scripts. A stage script counts for its own stage, and every other script in flow/ for all.
STAGES := floorplan pdn place cts route final
STAGE_SCRIPTS := $(foreach stage,$(STAGES) abstract picture,flow/$(stage).tcl)
SHARED_FLOW = $(filter-out $(STAGE_SCRIPTS),$(wildcard flow/*.tcl flow/*.py)) $(wildcard flow/$(1)/*)

# Signatures
# A stage depends on a signature file that holds a hash of its inputs' content and of the tool's
# version. The file is rewritten only when that hash changes, so new dates alone redo nothing.
define signature
@mkdir -p $(@D)
@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

# A stage passes only if it wrote each of its results anew.
define written
@for file in $(1); do \
  if [ ! -s $$file ] || [ ! $$file -nt $< ]; then echo "the stage wrote no new $$file"; exit 1; fi; \
done
endef

.PHONY: FORCE
FORCE:

# Rules for one level
# $(1): level, $(2): extra inputs of its synthesis and layout (the lane's views at the top)
define level_rules
$(BUILD)/$(1)/1_synth.sig: $(RTL_$(1)) $(SYNTHESIS_SCRIPTS) $(SDC_$(1)) $(SIGNOFF_PROCS) $(2) FORCE
	$$(call signature,$$(filter-out FORCE,$$^),$(SYNTHESIS_VERSION))
$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(1)/1_synth.sig
	$$(call synthesize,$(1))
	$$(call written,$$@)

$(BUILD)/$(1)/2_floorplan.sig: $(BUILD)/$(1)/1_synth.v flow/floorplan.tcl $(call SHARED_FLOW,$(1)) $(LAYOUT_SCRIPTS) $(SDC_$(1)) $(SIGNOFF_PROCS) $(2) FORCE
	$$(call signature,$$(filter-out FORCE,$$^),$(LAYOUT_VERSION))
$(BUILD)/$(1)/2_floorplan.odb: $(BUILD)/$(1)/2_floorplan.sig
	$$(call lay_out,$(1),floorplan,$(FLOORPLAN_CHECKS))
	$$(call written,$$@)

$(BUILD)/$(1)/3_pdn.sig: $(BUILD)/$(1)/2_floorplan.odb flow/pdn.tcl $(call SHARED_FLOW,$(1)) $(LAYOUT_SCRIPTS) $(SDC_$(1)) $(SIGNOFF_PROCS) $(2) FORCE
	$$(call signature,$$(filter-out FORCE,$$^),$(LAYOUT_VERSION))
$(BUILD)/$(1)/3_pdn.odb: $(BUILD)/$(1)/3_pdn.sig
	$$(call lay_out,$(1),pdn,$(PDN_CHECKS))
	$$(call written,$$@)

$(BUILD)/$(1)/4_place.sig: $(BUILD)/$(1)/3_pdn.odb flow/place.tcl $(call SHARED_FLOW,$(1)) $(LAYOUT_SCRIPTS) $(SDC_$(1)) $(SIGNOFF_PROCS) $(2) FORCE
	$$(call signature,$$(filter-out FORCE,$$^),$(LAYOUT_VERSION))
$(BUILD)/$(1)/4_place.odb $(BUILD)/$(1)/4_place.def $(BUILD)/$(1)/4_place.v &: $(BUILD)/$(1)/4_place.sig
	$$(call lay_out,$(1),place,$(PLACE_CHECKS))
	$$(call written,$(BUILD)/$(1)/4_place.odb $(BUILD)/$(1)/4_place.def $(BUILD)/$(1)/4_place.v)

$(BUILD)/$(1)/5_cts.sig: $(BUILD)/$(1)/4_place.odb flow/cts.tcl $(call SHARED_FLOW,$(1)) $(LAYOUT_SCRIPTS) $(SDC_$(1)) $(SIGNOFF_PROCS) $(2) FORCE
	$$(call signature,$$(filter-out FORCE,$$^),$(LAYOUT_VERSION))
$(BUILD)/$(1)/5_cts.odb: $(BUILD)/$(1)/5_cts.sig
	$$(call lay_out,$(1),cts,$(CTS_CHECKS_$(1)),$(CTS_ENVIRONMENT))
	$$(call written,$$@)

$(BUILD)/$(1)/6_route.sig: $(BUILD)/$(1)/5_cts.odb flow/route.tcl $(call SHARED_FLOW,$(1)) $(LAYOUT_SCRIPTS) $(SDC_$(1)) $(SIGNOFF_PROCS) $(2) FORCE
	$$(call signature,$$(filter-out FORCE,$$^),$(LAYOUT_VERSION))
$(BUILD)/$(1)/6_route.odb: $(BUILD)/$(1)/6_route.sig
	$$(call lay_out,$(1),route,$(ROUTE_CHECKS_$(1)))
	$$(call written,$$@)

$(BUILD)/$(1)/7_final.sig: $(BUILD)/$(1)/6_route.odb flow/final.tcl $(call SHARED_FLOW,$(1)) $(LAYOUT_SCRIPTS) $(SDC_$(1)) $(SIGNOFF_PROCS) $(2) FORCE
	$$(call signature,$$(filter-out FORCE,$$^),$(LAYOUT_VERSION))
$(BUILD)/$(1)/7_final.odb $(BUILD)/$(1)/7_final.def $(BUILD)/$(1)/7_final.gds $(BUILD)/$(1)/7_final.v &: $(BUILD)/$(1)/7_final.sig
	$$(call lay_out,$(1),final,$(FINAL_CHECKS_$(1)))
	$$(call written,$(BUILD)/$(1)/7_final.odb $(BUILD)/$(1)/7_final.def $(BUILD)/$(1)/7_final.gds $(BUILD)/$(1)/7_final.v)

$(BUILD)/$(1)/$(1)_4_place.png: $(BUILD)/$(1)/4_place.def flow/picture.tcl
	@echo "picture of $(1)"
	@GCCD_DESIGN=$(1) GCCD_BUILD=$(BUILD)/$(1) GCCD_PICTURE_STAGE=4_place \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit flow/picture.tcl \
	  > $(BUILD)/$(1)/picture.log 2>&1 || { tail -n 20 $(BUILD)/$(1)/picture.log; exit 1; }

$(BUILD)/$(1)/$(1)_7_final.png: $(BUILD)/$(1)/7_final.def flow/picture.tcl
	@echo "picture of the routed $(1)"
	@GCCD_DESIGN=$(1) GCCD_BUILD=$(BUILD)/$(1) GCCD_PICTURE_STAGE=7_final \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit flow/picture.tcl \
	  > $(BUILD)/$(1)/picture_final.log 2>&1 || { tail -n 20 $(BUILD)/$(1)/picture_final.log; exit 1; }

synth-$(1): $(BUILD)/$(1)/1_synth.v
floorplan-$(1): $(BUILD)/$(1)/2_floorplan.odb
pdn-$(1): $(BUILD)/$(1)/3_pdn.odb
place-$(1): $(BUILD)/$(1)/4_place.odb $(BUILD)/$(1)/4_place.def
cts-$(1): $(BUILD)/$(1)/5_cts.odb
route-$(1): $(BUILD)/$(1)/6_route.odb
final-$(1): $(BUILD)/$(1)/7_final.def $(BUILD)/$(1)/7_final.gds
picture-$(1): $(BUILD)/$(1)/$(1)_4_place.png $(BUILD)/$(1)/$(1)_7_final.png

bench-$(1):
	$$(call simulate,$(1))

equiv-$(1): $(BUILD)/$(1)/1_synth.v $(LANE_LIBERTY_$(1))
	$$(call prove,$(1),$(BUILD)/$(1)/1_synth.v,equiv)

equiv-final-$(1): $(BUILD)/$(1)/7_final.v $(LANE_LIBERTY_$(1))
	$$(call prove,$(1),$(BUILD)/$(1)/7_final.v,equiv_final)

early-$(1): $(BUILD)/$(1)/4_place.def
	$(SIGNOFF) run signoff/$(1).toml --early $(BUILD)/$(1)/4_place.def --out $(BUILD)/signoff/$(1).early

check-$(1): $(BUILD)/$(1)/4_place.def
	$(PYTHON) scripts/check_floorplan.py $(1) --def $(BUILD)/$(1)/4_place.def

design-$(1):
	$(SIGNOFF) run signoff/$(1).toml --only lock,design,bench --out $(BUILD)/signoff/$(1).design

coverage-$(1):
	$(SIGNOFF) run signoff/$(1).toml --only coverage --out $(BUILD)/signoff/$(1).coverage

mutants-$(1):
	$(SIGNOFF) run signoff/$(1).toml --only mutants --out $(BUILD)/signoff/$(1).mutants

signoff-$(1): final-$(1)
	$(SIGNOFF) run signoff/$(1).toml $(SIGNOFF_OPTIONS) $(SIGNOFF_OPTIONS_$(1))

.PHONY: synth-$(1) floorplan-$(1) pdn-$(1) place-$(1) cts-$(1) route-$(1) final-$(1) picture-$(1) bench-$(1) equiv-$(1) equiv-final-$(1)
.PHONY: early-$(1) check-$(1) design-$(1) coverage-$(1) mutants-$(1) signoff-$(1)
endef

$(eval $(call level_rules,gccd_lane,))
$(eval $(call level_rules,gccd,$(LANE_VIEWS) $(LANE)/7_final.gds))

# The top's GDS takes in the lane's.
$(BUILD)/gccd/7_final.sig: $(LANE)/7_final.gds

# Lane abstract, one session a corner
define lane_view
$(LANE)/abstract_$(1).sig: $(LANE)/$(LANE_ABSTRACT_STAGE).odb flow/abstract.tcl $(call SHARED_FLOW,gccd_lane) $(LAYOUT_SCRIPTS) $(SDC_gccd_lane) $(SIGNOFF_PROCS) FORCE
	$$(call signature,$$(filter-out FORCE,$$^),$(LAYOUT_VERSION))
$(LANE)/gccd_lane_$(1).lib: $(LANE)/abstract_$(1).sig
	$$(call lay_out,gccd_lane,abstract,,GCCD_CORNER=$(1) GCCD_ABSTRACT_STAGE=$(LANE_ABSTRACT_STAGE),abstract_$(1))
	$$(call written,$$@ $(LANE)/gccd_lane.lef)
endef
$(foreach corner,$(LANE_CORNERS),$(eval $(call lane_view,$(corner))))
$(LANE)/gccd_lane.lef: $(LANE)/gccd_lane_slow.lib
	@test -s $@ || { echo "the lane's abstract wrote no $@"; exit 1; }

# Kit-update ECO
# A script derives the updated kit from the installed one into build/eco/kit_update. Each
# level's ECO starts from that level's frozen final database and works in a folder of its own
# under build/eco, where the frozen final stage and the lane's abstract run again with the
# updated kit. The top's ECO takes the ECO lane's views.
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
KIT_INPUTS := $(wildcard $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_*.lib $(PLATFORM)/lib/sg13g2_stdcell_*.lib) \
              $(PLATFORM)/setRC.tcl $(PLATFORM)/rcx_patterns.rules $(KIT_RULES)
ECO_LANE := $(ECO)/gccd_lane
ECO_LANE_VIEWS := $(ECO_LANE)/gccd_lane.lef $(foreach corner,$(LANE_CORNERS),$(ECO_LANE)/gccd_lane_$(corner).lib)
LANE_LIBERTY_eco_gccd := $(ECO_LANE)/gccd_lane_slow.lib
# The ECO's own bound on the lane's utilization, as in its ECO sign-off goal. The top's cells are
# few beside its lanes and SRAMs, so it has none.
ECO_UTILIZATION_gccd_lane := 72

$(KIT_UPDATE)/kit_update.sig: eco/kit_update.py $(BANNED) $(KIT_INPUTS) FORCE
	$(call signature,$(filter-out FORCE,$^),)
$(KIT_UPDATE)/kit_update.txt: $(KIT_UPDATE)/kit_update.sig
	$(PYTHON) eco/kit_update.py --banned $(BANNED) --kit $(KIT_REF) --kit-rules $(KIT_RULES) \
	  --platform $(PLATFORM) --output $(KIT_UPDATE)
	$(call written,$@)
kit-update: $(KIT_UPDATE)/kit_update.txt

# $(1): level, $(2): extra inputs (the ECO lane's views at the top)
define eco_rules
$(ECO)/$(1)/6_route.sig: $(BUILD)/$(1)/7_final.odb $(BUILD)/$(1)/7_final.spef eco/eco.tcl $(BANNED) \
    $(KIT_UPDATE)/kit_update.txt $(call SHARED_FLOW,$(1)) $(LAYOUT_SCRIPTS) $(SDC_$(1)) $(SIGNOFF_PROCS) $(2) FORCE
	$$(call signature,$$(filter-out FORCE,$$^),$(LAYOUT_VERSION))
$(ECO)/$(1)/6_route.odb: $(ECO)/$(1)/6_route.sig
	$$(call lay_out_in,$(1),$(ECO)/$(1),eco/eco.tcl,$(ROUTE_CHECKS_$(1)),$$(ECO_ENVIRONMENT) GCCD_FROZEN=$(BUILD)/$(1),eco)
	$$(call written,$$@)

$(ECO)/$(1)/7_final.sig: $(ECO)/$(1)/6_route.odb flow/final.tcl $(call SHARED_FLOW,$(1)) $(LAYOUT_SCRIPTS) \
    $(SDC_$(1)) $(SIGNOFF_PROCS) $(KIT_UPDATE)/kit_update.txt $(2) FORCE
	$$(call signature,$$(filter-out FORCE,$$^),$(LAYOUT_VERSION))
$(ECO)/$(1)/7_final.odb $(ECO)/$(1)/7_final.def $(ECO)/$(1)/7_final.gds $(ECO)/$(1)/7_final.v $(ECO)/$(1)/7_final.spef &: $(ECO)/$(1)/7_final.sig
	$$(call lay_out_in,$(1),$(ECO)/$(1),flow/final.tcl,$(FINAL_CHECKS_$(1)),$$(ECO_ENVIRONMENT),final)
	$$(call written,$(ECO)/$(1)/7_final.odb $(ECO)/$(1)/7_final.def $(ECO)/$(1)/7_final.gds $(ECO)/$(1)/7_final.v)

$(ECO)/$(1)/$(1)_7_final.png: $(ECO)/$(1)/7_final.def flow/picture.tcl
	@echo "picture of the ECO $(1)"
	@GCCD_DESIGN=$(1) GCCD_BUILD=$(ECO)/$(1) GCCD_PICTURE_STAGE=7_final \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit flow/picture.tcl \
	  > $(ECO)/$(1)/picture_final.log 2>&1 || { tail -n 20 $(ECO)/$(1)/picture_final.log; exit 1; }

eco-$(1): $(ECO)/$(1)/7_final.def $(ECO)/$(1)/7_final.gds

# No banned cell, and the SRAMs and lanes where the frozen layout has them
banned-$(1): $(ECO)/$(1)/7_final.def $(BUILD)/$(1)/7_final.def scripts/check_eco.py
	$(PYTHON) scripts/check_eco.py --banned $(BANNED) --frozen $(BUILD)/$(1)/7_final.def --eco $(ECO)/$(1)/7_final.def

# The floorplan and scan check on the routed ECO layout, with the ECO's own bound on utilization
check-eco-$(1): $(ECO)/$(1)/7_final.def $(if $(filter gccd,$(1)),$(ECO_LANE)/gccd_lane.lef)
	$(PYTHON) scripts/check_floorplan.py $(1) --def $(ECO)/$(1)/7_final.def --final $(if $(ECO_UTILIZATION_$(1)),--final-utilization $(ECO_UTILIZATION_$(1))) \
	  $(if $(filter gccd,$(1)),--lane-lef $(ECO_LANE)/gccd_lane.lef)

equiv-eco-$(1): $(ECO)/$(1)/7_final.v $(LANE_LIBERTY_eco_$(1))
	$$(call prove,$(1),$(ECO)/$(1)/7_final.v,equiv_final,$(ECO)/$(1)/equiv_final,$(LANE_LIBERTY_eco_$(1)))

signoff-eco-$(1): eco-$(1)
	$(SIGNOFF) run signoff/$(1)_eco.toml $(SIGNOFF_OPTIONS) $(SIGNOFF_OPTIONS_$(1))

.PHONY: eco-$(1) banned-$(1) check-eco-$(1) equiv-eco-$(1) signoff-eco-$(1)
endef

# ECO lane views, one session a corner, and the check that its abstract is the frozen lane's
define eco_lane_view
$(ECO_LANE)/abstract_$(1).sig: $(ECO_LANE)/7_final.odb flow/abstract.tcl $(call SHARED_FLOW,gccd_lane) $(LAYOUT_SCRIPTS) \
    $(SDC_gccd_lane) $(SIGNOFF_PROCS) $(KIT_UPDATE)/kit_update.txt FORCE
	$$(call signature,$$(filter-out FORCE,$$^),$(LAYOUT_VERSION))
$(ECO_LANE)/gccd_lane_$(1).lib: $(ECO_LANE)/abstract_$(1).sig
	$$(call lay_out_in,gccd_lane,$(ECO_LANE),flow/abstract.tcl,,$$(ECO_ENVIRONMENT) GCCD_CORNER=$(1) GCCD_ABSTRACT_STAGE=7_final,abstract_$(1))
	$$(call written,$$@ $(ECO_LANE)/gccd_lane.lef)
endef
$(foreach corner,$(LANE_CORNERS),$(eval $(call eco_lane_view,$(corner))))
$(ECO_LANE)/gccd_lane.lef: $(ECO_LANE)/gccd_lane_slow.lib
	@test -s $@ || { echo "the ECO lane's abstract wrote no $@"; exit 1; }
# The ECO lane's abstract must equal the frozen lane's in outline, pins and obstructions. Only
# the pins' antenna figures may differ, since the cells and wires behind some pins changed.
$(ECO_LANE)/lef_diff.txt: $(ECO_LANE)/gccd_lane.lef $(LANE)/gccd_lane.lef
	@diff <(grep -v '^ *ANTENNA' $(LANE)/gccd_lane.lef) <(grep -v '^ *ANTENNA' $(ECO_LANE)/gccd_lane.lef) > $@.new \
	  || { echo "the ECO lane's LEF differs from the frozen lane's:"; head -n 20 $@.new; exit 1; }
	@echo "LEF of the ECO lane against the frozen lane: no difference but antenna figures, $$(diff $(LANE)/gccd_lane.lef $(ECO_LANE)/gccd_lane.lef | grep -c '^[<>] *ANTENNA') antenna lines differ" | tee $@.new
	@mv $@.new $@

$(eval $(call eco_rules,gccd_lane,))
$(eval $(call eco_rules,gccd,$(ECO_LANE_VIEWS) $(ECO_LANE)/lef_diff.txt $(ECO_LANE)/7_final.gds))
$(ECO)/gccd/7_final.sig: $(ECO_LANE)/7_final.gds

eco: eco-gccd_lane eco-gccd
eco-abstract: $(ECO_LANE_VIEWS)
banned: banned-gccd_lane banned-gccd
equiv-eco: equiv-eco-gccd_lane equiv-eco-gccd
.PHONY: kit-update eco eco-abstract banned equiv-eco

# Spare cells
# Each ECO layout against the plan that its ECO wrote: every spare by type, count and cluster,
# every input on a tie cell, every output unread, none on a chain or the clock tree. The
# self-test must see the check fail on copies of the ECO lane with a spare missing and with a
# spare's output wired into the design.
$(ECO)/gccd_lane/6_route.sig $(ECO)/gccd/6_route.sig: eco/spares.tcl
SPARES_LEF := $(KIT_UPDATE)/flow/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
spares-gccd_lane spares-gccd: spares-%: $(ECO)/%/7_final.def scripts/check_spares.py
	$(PYTHON) scripts/check_spares.py --level $* --plan $(ECO)/$*/spares_plan.txt --def $(ECO)/$*/7_final.def --lef $(SPARES_LEF)
spares-selftest: $(ECO)/gccd_lane/7_final.def scripts/check_spares.py
	$(PYTHON) scripts/check_spares.py --level gccd_lane --plan $(ECO)/gccd_lane/spares_plan.txt --def $(ECO)/gccd_lane/7_final.def \
	  --lef $(SPARES_LEF) --selftest $(ECO)/spares_selftest
spares: spares-gccd_lane spares-gccd

# Maps of the spares: lane at 2 um a pixel, strip at 4
SPARES_MAP_SCALE_gccd_lane := 2
SPARES_MAP_SCALE_gccd := 4
$(ECO)/gccd_lane/gccd_lane_spares.png $(ECO)/gccd/gccd_spares.png: $(ECO)/%_spares.png: scripts/spares_map.py
	$(PYTHON) scripts/spares_map.py --def $(ECO)/$(notdir $*)/7_final.def --lef $(SPARES_LEF) \
	  --lef $(KIT_REF)/sg13g2_sram/lef/$(SRAM).lef --lef $(ECO_LANE)/gccd_lane.lef \
	  --scale $(SPARES_MAP_SCALE_$(notdir $*)) --output $@
$(ECO)/gccd_lane/gccd_lane_spares.png: $(ECO)/gccd_lane/7_final.def
$(ECO)/gccd/gccd_spares.png: $(ECO)/gccd/7_final.def $(ECO_LANE)/gccd_lane.lef
spares-map: $(ECO)/gccd_lane/gccd_lane_spares.png $(ECO)/gccd/gccd_spares.png
.PHONY: spares spares-gccd_lane spares-gccd spares-selftest spares-map

# Hand-off views
# For the frozen and the ECO design of each level: GDS, netlist, LEF, Liberty at slow, typical and
# fast, SPEF at each RC corner and SDC for each mode. The lane's LEF and Liberty are the views
# that the top was built and signed off with. The extraction rules hold one nominal model, and
# sign-off takes the slow corner's RC as its capacitance times 1.12 and the fast corner's as times
# 0.88, so the SPEF of those corners differ from the nominal one in their capacitance unit alone.
HANDOFF := $(BUILD)/handoff
HANDOFF_SOURCE_frozen := $(BUILD)
HANDOFF_SOURCE_eco := $(ECO)
HANDOFF_ENVIRONMENT_eco = $(ECO_ENVIRONMENT)
SPEF_SCALE_slow := 1.12
SPEF_SCALE_typ := 1
SPEF_SCALE_fast := 0.88

# $(1): frozen or eco, $(2): level
define handoff_rules
$(HANDOFF)/$(1)/$(2)/$(2).gds: $(HANDOFF_SOURCE_$(1))/$(2)/7_final.gds
	@mkdir -p $$(@D) && cp $$< $$@
$(HANDOFF)/$(1)/$(2)/$(2).v: $(HANDOFF_SOURCE_$(1))/$(2)/7_final.v
	@mkdir -p $$(@D) && cp $$< $$@
$(foreach corner,$(LANE_CORNERS),
$(HANDOFF)/$(1)/$(2)/$(2)_$(corner).spef: $(HANDOFF_SOURCE_$(1))/$(2)/7_final.spef
	@mkdir -p $$(@D)
	@grep -q '^\*C_UNIT 1 PF$$$$' $$< || { echo "$$< has no capacitance unit of 1 PF"; exit 1; }
	@sed 's/^\*C_UNIT 1 PF$$$$/*C_UNIT $(SPEF_SCALE_$(corner)) PF/' $$< > $$@
)
$(foreach mode,func shift,
$(HANDOFF)/$(1)/$(2)/$(2)_$(mode).sdc: $(HANDOFF_SOURCE_$(1))/$(2)/7_final.odb scripts/handoff.tcl $(SDC_$(2))
	$$(call lay_out_in,$(2),$(HANDOFF_SOURCE_$(1))/$(2),scripts/handoff.tcl,,$$(HANDOFF_ENVIRONMENT_$(1)) GCCD_VIEW=$(mode) SIGNOFF_MODE=$(mode) GCCD_HANDOFF=$(HANDOFF)/$(1)/$(2),handoff_$(mode))
)
HANDOFF_FILES_$(1)_$(2) := $(foreach name,$(2).gds $(2).v $(2).lef $(foreach corner,$(LANE_CORNERS),$(2)_$(corner).lib $(2)_$(corner).spef) $(2)_func.sdc $(2)_shift.sdc,$(HANDOFF)/$(1)/$(2)/$(name))
endef

# The lane's views, as built
define handoff_lane_views
$(HANDOFF)/$(1)/gccd_lane/gccd_lane.lef: $(HANDOFF_SOURCE_$(1))/gccd_lane/gccd_lane.lef
	@mkdir -p $$(@D) && cp $$< $$@
$(foreach corner,$(LANE_CORNERS),
$(HANDOFF)/$(1)/gccd_lane/gccd_lane_$(corner).lib: $(HANDOFF_SOURCE_$(1))/gccd_lane/gccd_lane_$(corner).lib
	@mkdir -p $$(@D) && cp $$< $$@
)
endef

# The top's views, one session a corner
define handoff_top_views
$(foreach corner,$(LANE_CORNERS),
$(HANDOFF)/$(1)/gccd/gccd_$(corner).lib: $(HANDOFF_SOURCE_$(1))/gccd/7_final.odb scripts/handoff.tcl $(SDC_gccd)
	$$(call lay_out_in,gccd,$(HANDOFF_SOURCE_$(1))/gccd,scripts/handoff.tcl,,$$(HANDOFF_ENVIRONMENT_$(1)) GCCD_VIEW=$(corner) GCCD_HANDOFF=$(HANDOFF)/$(1)/gccd,handoff_$(corner))
)
$(HANDOFF)/$(1)/gccd/gccd.lef: $(HANDOFF)/$(1)/gccd/gccd_fast.lib $(HANDOFF)/$(1)/gccd/gccd_typ.lib $(HANDOFF)/$(1)/gccd/gccd_slow.lib
	@test -s $$@ || { echo "the top's hand-off wrote no $$@"; exit 1; }
endef

$(foreach set,frozen eco,$(foreach level,$(LEVELS),$(eval $(call handoff_rules,$(set),$(level)))))
$(foreach set,frozen eco,$(eval $(call handoff_lane_views,$(set))))
$(foreach set,frozen eco,$(eval $(call handoff_top_views,$(set))))

handoff: $(foreach set,frozen eco,$(foreach level,$(LEVELS),$(HANDOFF_FILES_$(set)_$(level))))
	@cd $(HANDOFF) && find . -type f ! -name '*.log' ! -name '*.json' | sort | xargs ls -l | awk '{print $$5, $$9}'
.PHONY: handoff

# The top's LEF against its final DEF, and its Liberty against the timer's figures at the
# interface ports, measured in a session like the hand-off one at each corner. The session reads
# the final database from the design's build folder (the later GCCD_BUILD wins) and keeps its
# log and report in build/views.
VIEWS := $(BUILD)/views
VIEWS_PLATFORM_frozen := $(PLATFORM)
VIEWS_PLATFORM_eco := $(KIT_UPDATE)/flow/platforms/ihp-sg13g2
VIEWS_LANE_frozen := $(LANE)
VIEWS_LANE_eco := $(ECO_LANE)
VIEWS_TARGET_frozen := views-gccd
VIEWS_TARGET_eco := views-eco-gccd
# The session ends with the top's own constraints, judged by the setup and hold checks of its
# final stage.
VIEWS_CHECKS := $(filter setup hold,$(FINAL_CHECKS_gccd))

# $(1): frozen or eco
define views_rules
$(foreach corner,$(LANE_CORNERS),
$(VIEWS)/$(1)/timing_$(corner).txt: $(HANDOFF_SOURCE_$(1))/gccd/7_final.odb scripts/views_timing.tcl $(SDC_gccd) $(VIEWS_LANE_$(1))/gccd_lane_$(corner).lib
	$$(call lay_out_in,gccd,$(VIEWS)/$(1),scripts/views_timing.tcl,$(VIEWS_CHECKS),$$(HANDOFF_ENVIRONMENT_$(1)) GCCD_BUILD=$(HANDOFF_SOURCE_$(1))/gccd GCCD_CORNER=$(corner) GCCD_REPORT=$$@,timing_$(corner))
	$$(call written,$$@)
)
VIEWS_INPUTS_$(1) := $(HANDOFF_SOURCE_$(1))/gccd/7_final.odb $(HANDOFF_SOURCE_$(1))/gccd/7_final.def $(HANDOFF)/$(1)/gccd/gccd.lef \
  $(foreach corner,$(LANE_CORNERS),$(HANDOFF)/$(1)/gccd/gccd_$(corner).lib $(VIEWS)/$(1)/timing_$(corner).txt)
VIEWS_ARGUMENTS_$(1) := --lef $(HANDOFF)/$(1)/gccd/gccd.lef --def $(HANDOFF_SOURCE_$(1))/gccd/7_final.def \
  $(foreach lef,$(VIEWS_PLATFORM_$(1))/lef/sg13g2_tech.lef $(VIEWS_PLATFORM_$(1))/lef/sg13g2_stdcell.lef \
    $(KIT_REF)/sg13g2_sram/lef/$(SRAM).lef $(VIEWS_LANE_$(1))/gccd_lane.lef,--library $(lef)) \
  $(foreach corner,$(LANE_CORNERS),--liberty $(corner) $(HANDOFF)/$(1)/gccd/gccd_$(corner).lib --timing $(corner) $(VIEWS)/$(1)/timing_$(corner).txt)
$(VIEWS_TARGET_$(1)): scripts/check_views.py $$(VIEWS_INPUTS_$(1))
	$(PYTHON) scripts/check_views.py $$(VIEWS_ARGUMENTS_$(1))
endef
$(foreach set,frozen eco,$(eval $(call views_rules,$(set))))

# The check must fail on copies of the frozen views with one pin moved, one setup value
# changed and one obstruction shrunk.
views-selftest: scripts/check_views.py $(VIEWS_INPUTS_frozen)
	$(PYTHON) scripts/check_views.py $(VIEWS_ARGUMENTS_frozen) --selftest $(VIEWS)/selftest
.PHONY: views-gccd views-eco-gccd views-selftest

# Whole steps
.PHONY: help model unit bench synth floorplan pdn place abstract picture early check equiv equiv-final coverage mutants signoff ci clean
help:
	@echo "targets: model unit bench fill-rule synth floorplan pdn place abstract picture early check equiv equiv-final flat-timing clock-tree coverage mutants ci signoff handoff clean"
	@echo "kit-update ECO: kit-update eco eco-abstract banned equiv-eco flat-timing-eco clock-tree-eco margins-eco"
	@echo "records: margins; hand-off views: handoff views-gccd views-eco-gccd views-selftest"
	@echo "per level: synth-LEVEL floorplan-LEVEL ... signoff-LEVEL, with LEVEL one of $(LEVELS)"

unit:
	$(call simulate_units)

# The top bench's runs with an assertion of the fill rule bound into every lane. The sign-off
# command runs the bench without it, since it allows no bench to reach inside the design.
fill-rule:
	@$(MAKE) --no-print-directory fill-rule-runs || { grep -h -m 1 "fill rule:" $(BUILD)/gccd/fill_rule/run*.log | head -n 3; exit 1; }
fill-rule-runs:
	$(call simulate,gccd,tb/gccd_fill_rule.sv,fill_rule)
.PHONY: fill-rule fill-rule-runs

# Proofs that the sign-off's surviving mutants change nothing at the ports (open tools, outside CI)
prove-mutants:
	$(PYTHON) tb/formal/prove_mutants.py
.PHONY: prove-mutants

model:
	@rm -rf $(BUILD)/model_check && mkdir -p $(BUILD)/model_check/tests/cases
	@cp -r model $(BUILD)/model_check/model
	$(PYTHON) $(BUILD)/model_check/model/gen_cases.py
	diff -r tests/cases $(BUILD)/model_check/tests/cases
	@echo "the committed cases equal the model's"

bench: $(foreach level,$(LEVELS),bench-$(level))
synth: $(foreach level,$(LEVELS),synth-$(level))
floorplan: $(foreach level,$(LEVELS),floorplan-$(level))
pdn: $(foreach level,$(LEVELS),pdn-$(level))
place: $(foreach level,$(LEVELS),place-$(level))
abstract: $(LANE_VIEWS)
picture: $(foreach level,$(LEVELS),picture-$(level))
early: $(foreach level,$(LEVELS),early-$(level))
check: $(foreach level,$(LEVELS),check-$(level))
equiv: $(foreach level,$(LEVELS),equiv-$(level))
coverage: $(foreach level,$(LEVELS),coverage-$(level))
mutants: $(foreach level,$(LEVELS),mutants-$(level))
equiv-final: $(foreach level,$(LEVELS),equiv-final-$(level))

# Every level from RTL to GDS, frozen and ECO, then the sign-off runs, the ECO design first, since
# it is the one that goes into the chip, and each lane ahead of its top, which reads the lane's
# report. One run at a time: two lane runs side by side ran the machine's 47 GB
# out of memory in their RTL checks, and so did the two tops' DRC with the kit's extra rules.
# Then the project's own checks on every layout. Each step
# runs even where an earlier one failed, and the target fails if any did.
# SIGNOFF_OPTIONS passes options to every sign-off run, and SIGNOFF_OPTIONS_LEVEL to those of
# one level (for instance SIGNOFF_OPTIONS_gccd=--record, since the top's power counts its lanes
# from their whole runs, so its figures can only be recorded after them).
SIGNOFF_CHECKS := check-gccd_lane check-gccd scan-gccd_lane scan-gccd equiv-final-gccd_lane equiv-final-gccd \
                  flat-timing clock-tree banned-gccd_lane banned-gccd spares-gccd_lane spares-gccd spares-selftest \
                  check-eco-gccd_lane check-eco-gccd scan-eco-gccd_lane scan-eco-gccd equiv-eco-gccd_lane equiv-eco-gccd flat-timing-eco clock-tree-eco \
                  margins margins-eco handoff views-gccd views-eco-gccd fill-rule \
                  correlation-eco-gccd_lane correlation-eco-gccd correlation-eco-selftest \
                  metal-fix-plan equiv-metal-fix spares-metal-fix spares-selftest-metal-fix check-metal-fix scan-metal-fix \
                  flat-timing-metal-fix clock-tree-metal-fix handoff-metal-fix views-metal-fix bench-metal-fix \
                  gates-metal-fix gates-metal-fix-base clear-timing-metal-fix clear-timing-selftest-metal-fix \
                  prove-reset-crossing prove-reset-crossing-base
# Two top runs fit beside each other in memory, so the fixed top's runs go beside the other tops'.
# Each of those pairs writes its output to a log, which is printed once both have ended. The
# layouts are built by then, and the pairs call the sign-off command alone, since two makes side
# by side would rewrite the same stage signatures.
SIGNOFF_LOGS := $(BUILD)/signoff_logs
SIGNOFF_TOP_frozen = $(SIGNOFF) run signoff/gccd.toml $(SIGNOFF_OPTIONS) $(SIGNOFF_OPTIONS_gccd)
SIGNOFF_TOP_eco = $(SIGNOFF) run signoff/gccd_eco.toml $(SIGNOFF_OPTIONS) $(SIGNOFF_OPTIONS_gccd)
SIGNOFF_TOP_metal_fix = $(SIGNOFF) run signoff/gccd_metal_fix.toml $(SIGNOFF_OPTIONS) $(SIGNOFF_OPTIONS_gccd)
SIGNOFF_TOP_metal_fix_release = $(SIGNOFF) run signoff/gccd_metal_fix.toml --release --out $(BUILD)/signoff_release/gccd_metal_fix
signoff:
	$(MAKE) final-gccd_lane final-gccd eco-gccd_lane eco-gccd metal-fix synth-metal-fix picture \
	  $(ECO)/gccd_lane/gccd_lane_7_final.png $(ECO)/gccd/gccd_7_final.png $(FIX_TOP)/gccd_7_final.png spares-map
	@mkdir -p $(SIGNOFF_LOGS)
	@failed=0; \
	pair() { \
	  eval "$$2" > $(SIGNOFF_LOGS)/$$1.log 2>&1 & first=$$!; \
	  eval "$$4" > $(SIGNOFF_LOGS)/$$3.log 2>&1 & second=$$!; \
	  wait $$first || failed=1; wait $$second || failed=1; \
	  cat $(SIGNOFF_LOGS)/$$1.log $(SIGNOFF_LOGS)/$$3.log; \
	}; \
	$(MAKE) --no-print-directory signoff-eco-gccd_lane || failed=1; \
	pair gccd_eco '$(SIGNOFF_TOP_eco)' gccd_metal_fix '$(SIGNOFF_TOP_metal_fix)'; \
	$(MAKE) --no-print-directory signoff-gccd_lane || failed=1; \
	pair gccd '$(SIGNOFF_TOP_frozen)' gccd_metal_fix_release '$(SIGNOFF_TOP_metal_fix_release)'; \
	for step in $(SIGNOFF_CHECKS); do \
	  $(MAKE) --no-print-directory $$step && echo "PASS $$step" || { echo "FAIL $$step"; failed=1; }; \
	done; \
	exit $$failed

# Continuous integration
# The flow goes as far as the layout scripts reach, up to detailed routing. Each step runs even
# where an earlier one failed. A failed step that signoff/pending lists under its own name (a key
# without a colon, such as route-gccd) is open and does not fail the run.
CI_LAYOUT := place
ifneq ($(wildcard flow/cts.tcl),)
CI_LAYOUT := cts
ifneq ($(wildcard flow/route.tcl),)
CI_LAYOUT := route
endif
endif
CI_STEPS := design-gccd_lane design-gccd xcheck-gccd_lane xcheck-gccd fill-rule equiv-gccd_lane \
            $(CI_LAYOUT)-gccd_lane early-gccd_lane check-gccd_lane scan-gccd_lane \
            abstract equiv-gccd equiv-final-gccd_lane $(CI_LAYOUT)-gccd early-gccd check-gccd scan-gccd \
            equiv-final-gccd flat-timing clock-tree \
            eco-gccd_lane banned-gccd_lane spares-gccd_lane spares-selftest check-eco-gccd_lane scan-eco-gccd_lane equiv-eco-gccd_lane eco-abstract \
            eco-gccd banned-gccd spares-gccd check-eco-gccd scan-eco-gccd equiv-eco-gccd flat-timing-eco clock-tree-eco \
            metal-fix-plan metal-fix synth-metal-fix equiv-metal-fix spares-metal-fix spares-selftest-metal-fix check-metal-fix \
            scan-metal-fix flat-timing-metal-fix clock-tree-metal-fix bench-metal-fix gates-metal-fix gates-metal-fix-base \
            clear-timing-metal-fix clear-timing-selftest-metal-fix prove-reset-crossing prove-reset-crossing-base \
            coverage-gccd_lane coverage-gccd mutants-gccd_lane mutants-gccd
ci:
	@passed=0; failed=0; open=0; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then \
	    echo "CI PASS $$step"; passed=$$((passed + 1)); \
	  elif grep -q "^$$step[[:space:]]" signoff/pending 2>/dev/null; then \
	    echo "CI OPEN $$step (listed in signoff/pending)"; open=$$((open + 1)); \
	  else \
	    echo "CI FAIL $$step"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "CI steps: $$passed passed, $$failed failed, $$open open"; \
	test $$failed -eq 0

clean:
	rm -rf $(foreach level,$(LEVELS),$(BUILD)/$(level)) $(BUILD)/model_check $(BUILD)/signoff $(ECO) $(HANDOFF) $(BUILD)/metal_fix

# Metal fix of the ECO top
include eco/metal_fix.mk
include eco/metal_fix_stage.mk
include tb/formal/reset_crossing.mk
