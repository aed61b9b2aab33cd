# How the team's tools run the steps that the Makefile names

GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

# Versions, part of each stage's signature
SYNTHESIS_VERSION := $(shell $(GATESYN) --version 2>/dev/null)
LAYOUT_VERSION := $(shell $(LAYPNR) --version 2>/dev/null)

SYNTHESIS_SCRIPTS := tools/synth.tcl
LAYOUT_SCRIPTS := tools/stage.tcl

# Kit views
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM := RM_IHPSG13_1P_256x32_c2_bm_bist
SLOW_LIBERTY := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                $(KIT_REF)/sg13g2_sram/lib/$(SRAM)_slow_1p08V_125C.lib
SIMULATION_MODELS := $(KIT_REF)/sg13g2_sram/verilog/$(SRAM).v \
                     $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                     -v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                     -v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v

# Synthesis
# $(1): level
define synthesize
@mkdir -p $(BUILD)/$(1)
@printf '%s\n' $(RTL_$(1)) > $(BUILD)/$(1)/rtl.f
@echo "synthesis of $(1), log in $(BUILD)/$(1)/1_synth.log"
@GCCD_DESIGN=$(1) GCCD_BUILD=$(BUILD)/$(1) GCCD_SDC=$(SDC_$(1)) GCCD_RTL_LIST=$(BUILD)/$(1)/rtl.f \
  GCCD_THREADS=$(THREADS) $(GATESYN) tools/synth.tcl > $(BUILD)/$(1)/1_synth.log 2>&1 \
  || { tail -n 30 $(BUILD)/$(1)/1_synth.log; exit 1; }
@grep -h "FLOW-040" $(BUILD)/$(1)/1_synth.log || true
endef

# Layout stages
# $(1): level, $(2): stage script in flow/, $(3): checks that end the run, $(4): more environment, $(5): name of the log
lay_out = $(call lay_out_in,$(1),$(BUILD)/$(1),flow/$(2).tcl,$(3),$(4),$(or $(5),$(2)))

# $(1): level, $(2): build folder, $(3): stage script, $(4): checks, $(5): more environment, $(6): name of the log
define lay_out_in
@mkdir -p $(2)
@echo "$(strip $(notdir $(basename $(3))) of $(1) $(5)), log in $(2)/$(6).log"
@GCCD_DESIGN=$(1) GCCD_BUILD=$(2) GCCD_SDC=$(SDC_$(1)) GCCD_THREADS=$(THREADS) \
  GCCD_STAGE=$(3) GCCD_CHECKS='$(4)' $(5) \
  $(LAYPNR) -no_init -no_splash -exit -threads $(THREADS) --run-record $(2)/$(6).run.json \
  tools/stage.tcl > $(2)/$(6).log 2>&1 \
  || { tail -n 30 $(2)/$(6).log; exit 1; }
endef

# Checks that end each layout stage
FLOORPLAN_CHECKS := clocked timed
PDN_CHECKS := power_grid
PLACE_CHECKS := placement power_grid clocked timed
CTS_CHECKS := placement power_grid clocked timed
ROUTE_CHECKS := placement power_grid clocked timed routed route_violations antennas setup hold
FINAL_CHECKS := $(ROUTE_CHECKS)
CTS_CHECKS_gccd_lane := $(CTS_CHECKS)
ROUTE_CHECKS_gccd_lane := $(ROUTE_CHECKS)
FINAL_CHECKS_gccd_lane := $(FINAL_CHECKS)
# At the top, apb_pwdata[31:1] drive nothing (CTRL has one bit), and once the port budgets take
# the tree's reference pin the timed check counts them as untimed ends. The sign-off command's
# constrained check still judges every endpoint at that level.
CTS_CHECKS_gccd := $(filter-out timed,$(CTS_CHECKS))
ROUTE_CHECKS_gccd := $(filter-out timed,$(ROUTE_CHECKS))
FINAL_CHECKS_gccd := $(filter-out timed,$(FINAL_CHECKS))

# The tree builder spends skew on timing unless it is bounded, and the SRAM clocks must then
# stand 0 to 0.3 ns ahead of the registers.
CTS_ENVIRONMENT := GCCD_CTS_OPTIONS='-max_skew 0.15'

# Benches in the simulator
# $(1): level, $(2): more bench files, $(3): the folder under the level's build, bench by default.
# Each entry of the bench's plusargs is one run, which passes when its last line is BENCH PASS.
define simulate
@mkdir -p $(BUILD)/$(1)/$(or $(3),bench)
@$(PYTHON) -c "import json; print('\n'.join(json.load(open('designs/$(1).json'))['bench']['plusargs'] or ['']))" \
  > $(BUILD)/$(1)/$(or $(3),bench)/runs.txt
@failed=0; number=0; \
while IFS= read -r words; do \
  number=$$((number + 1)); \
  log=$(BUILD)/$(1)/$(or $(3),bench)/run$$number.log; \
  if $(POPPY) sim -nospecify --timescale 1ns/1ps --top $(BENCH_TOP_$(1)) --seed 1 \
       $(RTL_$(1)) $(BENCH_$(1)) $(2) $(SIMULATION_MODELS) +period_ns=$(PERIOD_$(1)) $$words \
       > $$log 2> $$log.err && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
    echo "PASS $(1) $(or $(3),bench) run $$number: $${words:-default}"; \
  else \
    echo "FAIL $(1) $(or $(3),bench) run $$number: $${words:-default} (log $$log)"; tail -n 5 $$log $$log.err; failed=1; \
  fi; \
done < $(BUILD)/$(1)/$(or $(3),bench)/runs.txt; exit $$failed
endef

# Unit benches in the simulator
# Each tb/unit/NAME.sv holds the bench NAME, which is built with the whole RTL and passes as above.
define simulate_units
@mkdir -p $(BUILD)/unit
@failed=0; \
for bench in $(UNIT_BENCHES); do \
  name=$$(basename $$bench .sv); \
  log=$(BUILD)/unit/$$name.log; \
  if $(POPPY) sim -nospecify --timescale 1ns/1ps --top $$name --seed 1 \
       $(RTL_gccd) $(BENCH_PACKAGES) $$bench $(SIMULATION_MODELS) > $$log 2> $$log.err \
     && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
    echo "PASS unit bench $$name"; \
  else \
    echo "FAIL unit bench $$name (log $$log)"; tail -n 5 $$log $$log.err; failed=1; \
  fi; \
done; exit $$failed
endef

# Equivalence of a netlist with the RTL
# $(1): level, $(2): netlist, $(3): job name, $(4): job folder (the level's build folder and the
# job name unless given), $(5): the lane's Liberty at the top (the frozen lane's unless given), $(6): the RTL
# (the level's unless given), $(7): the synthesis stages that give the hints (the level's unless given). The checker refuses
# paths through links and inputs in its own folder, so the job runs in the real build folder with
# copies of its inputs one folder below. A final netlist has scan: the job holds scan_en at 0, and
# scan_out, which the RTL ties low, leaves both sides.
prove = $(call prove_job,$(1),$(2),$(or $(4),$(BUILD)/$(1)/$(3)),$(or $(5),$(LANE_LIBERTY_$(1))),$(or $(6),$(RTL_$(1))),$(or $(7),$(BUILD)/$(1)/synth_stages))

define prove_job
@rm -rf $(3) && mkdir -p $(3)/in
@$(GATESYN) ref --top $(1) $(foreach lib,$(SLOW_LIBERTY) $(4),--lib $(lib)) \
  $(if $(filter gccd,$(1)),--blackbox gccd_lane) $(if $(filter-out 1_synth.v,$(notdir $(2))),--remove-port scan_out) \
  -o $(3)/in/reference.v \
  --findings $(3)/findings.txt $(5) > $(3)/reference.log 2>&1 \
  || { tail -n 20 $(3)/reference.log; exit 1; }
$(if $(filter-out 1_synth.v,$(notdir $(2))),@$(PYTHON) scripts/drop_ports.py $(2) $(3)/in/netlist.v --top $(1) --port scan_out,@cp $(2) $(3)/in/netlist.v)
@cp -r $(6) $(3)/in/stages
$(if $(4),@cp $(4) $(3)/in/)
@{ echo "input_paths:"; \
   echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
   echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
   echo "verilog_design1_top: '$(1)'"; \
   echo "verilog_design2_top: '$(1)'"; \
   echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(SLOW_LIBERTY) $(addprefix in/,$(notdir $(4))),'$(lib)'))]"; \
   echo "mode: replace"; \
   echo "golden_x: free"; \
   echo "coarse_cells: true"; \
   echo "clock: [$(subst $(space),$(comma) ,$(CLOCKS_$(1)))]"; \
   $(if $(filter gccd,$(1)),echo "control_rule: off";) \
   $(if $(filter-out 1_synth.v,$(notdir $(2))),echo "constants: {scan_en: 0}";) \
   echo "hints: ['in/stages']"; \
   echo "report_json: 'report.json'"; \
   echo "budget_wall_s: 3600"; } > $(3)/job.yaml
@echo "equivalence of $(2) with the RTL, log in $(3)/equiv.log"
@cd $$(realpath $(3)) && $(EQCHECK) --config job.yaml > equiv.log 2>&1 \
  || { tail -n 20 equiv.log; exit 1; }
@tail -n 3 $(3)/equiv.log
endef

# The team's tools, the kit and the flow platform come with the machine image
.PHONY: tools-check
tools-check:
	@missing=0; \
	for tool in $(GATESYN) $(LAYPNR) $(POPPY) $(EQCHECK) $(SIGNOFF) $(OPENROAD) $(STA) sby yices-smt2; do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; missing=1; }; \
	done; \
	for path in $(KIT_REF)/sg13g2_stdcell $(KIT_REF)/sg13g2_sram $(FLOW_HOME)/platforms/ihp-sg13g2 /opt/signoff/sdc.tcl; do \
	  test -e $$path || { echo "missing from the machine image: $$path"; missing=1; }; \
	done; \
	exit $$missing

# Four-state reset check and scan shift check
# The scripts in tests/ put the testbench's name in place of {top}.
CHECK_SIMULATOR = $(POPPY) sim -nospecify --timescale 1ns/1ps --seed 1 --threads $(THREADS) \
  --build-threads $(THREADS) -DFUNCTIONAL --top {top} $(SIMULATION_MODELS)

.PHONY: xcheck-gccd_lane xcheck-gccd xcheck-netlist-gccd_lane xcheck-netlist-gccd scan-gccd_lane scan-gccd
xcheck-gccd_lane xcheck-gccd: xcheck-%:
	SIMULATOR='$(CHECK_SIMULATOR)' $(PYTHON) tests/xcheck/run.py $*
xcheck-netlist-gccd_lane: $(BUILD)/gccd_lane/1_synth.v
	SIMULATOR='$(CHECK_SIMULATOR)' $(PYTHON) tests/xcheck/run.py gccd_lane --netlist $<
xcheck-netlist-gccd: $(BUILD)/gccd/1_synth.v $(BUILD)/gccd_lane/1_synth.v
	SIMULATOR='$(CHECK_SIMULATOR)' $(PYTHON) tests/xcheck/run.py gccd $(addprefix --netlist ,$^)
scan-gccd_lane: $(BUILD)/gccd_lane/4_place.v
	SIMULATOR='$(CHECK_SIMULATOR)' $(PYTHON) tests/scan/run.py gccd_lane --netlist $<
scan-gccd: $(BUILD)/gccd/4_place.v $(BUILD)/gccd_lane/4_place.v
	SIMULATOR='$(CHECK_SIMULATOR)' $(PYTHON) tests/scan/run.py gccd $(addprefix --netlist ,$^)

# The same shift check on the ECO netlists
.PHONY: scan-eco-gccd_lane scan-eco-gccd
scan-eco-gccd_lane: $(ECO)/gccd_lane/7_final.v
	SIMULATOR='$(CHECK_SIMULATOR)' $(PYTHON) tests/scan/run.py gccd_lane --netlist $<
scan-eco-gccd: $(ECO)/gccd/7_final.v $(ECO)/gccd_lane/7_final.v
	SIMULATOR='$(CHECK_SIMULATOR)' $(PYTHON) tests/scan/run.py gccd $(addprefix --netlist ,$^)

# Flat timing across the levels and the clock tree checks, from the final layouts
FLAT_TIMING := $(BUILD)/flat_timing
FLAT_TIMING_CORNERS := slow fast
FLAT_TIMING_MODES := func shift

# One timer session for each level, mode and corner
# $(1): level, $(2): mode, $(3): corner, $(4): build folder of both levels, $(5): folder of the
# results, $(6): more environment. The top reads the lane's netlist and parasitics into every
# lane instance, so it needs the lane's final layout as well as its own.
define flat_timing_run
$(5)/$(1)_$(2)_$(3).passed: scripts/flat_timing.tcl $(SDC_$(1)) $(SIGNOFF_PROCS) \
    $(4)/$(1)/7_final.def $(if $(filter gccd,$(1)),$(4)/gccd_lane/7_final.def)
	@mkdir -p $(5)
	@rm -f $$@
	@echo "flat timing of $(1) in $(4), $(2) mode, $(3) corner, log in $(5)/$(1)_$(2)_$(3).log"
	@GCCD_DESIGN=$(1) SIGNOFF_MODE=$(2) GCCD_CORNER=$(3) GCCD_SDC=$(SDC_$(1)) GCCD_BUILD=$(4) \
	  GCCD_REPORT=$(5)/$(1)_$(2)_$(3).txt $(6) \
	  $(LAYPNR) -no_init -no_splash -exit -threads $(THREADS) scripts/flat_timing.tcl > $(5)/$(1)_$(2)_$(3).log 2>&1 \
	  || { cat $(5)/$(1)_$(2)_$(3).txt 2> /dev/null || tail -n 20 $(5)/$(1)_$(2)_$(3).log; exit 1; }
	@touch $$@
endef

# The frozen layouts with the installed kit, and the ECO layouts with the updated kit
FLAT_TIMING_ECO := $(ECO)/flat_timing
FLAT_TIMING_BUILD_frozen := $(BUILD)
FLAT_TIMING_BUILD_eco := $(ECO)
FLAT_TIMING_FOLDER_frozen := $(FLAT_TIMING)
FLAT_TIMING_FOLDER_eco := $(FLAT_TIMING_ECO)
FLAT_TIMING_ENVIRONMENT_eco := $(ECO_ENVIRONMENT)
$(foreach set,frozen eco,\
  $(foreach mode,$(FLAT_TIMING_MODES),$(foreach corner,$(FLAT_TIMING_CORNERS),\
    $(eval $(call flat_timing_run,gccd,$(mode),$(corner),$(FLAT_TIMING_BUILD_$(set)),$(FLAT_TIMING_FOLDER_$(set)),$(FLAT_TIMING_ENVIRONMENT_$(set))))))\
  $(foreach corner,$(FLAT_TIMING_CORNERS),\
    $(eval $(call flat_timing_run,gccd_lane,func,$(corner),$(FLAT_TIMING_BUILD_$(set)),$(FLAT_TIMING_FOLDER_$(set)),$(FLAT_TIMING_ENVIRONMENT_$(set))))))

# $(1): folder of the results
flat_timing_runs = $(foreach mode,$(FLAT_TIMING_MODES),$(foreach corner,$(FLAT_TIMING_CORNERS),\
  $(1)/gccd_$(mode)_$(corner).passed))

# The clock tree is the same in both modes, so the functional runs serve for it.
clock_tree_runs = $(foreach level,gccd_lane gccd,$(foreach corner,$(FLAT_TIMING_CORNERS),\
  $(1)/$(level)_func_$(corner).passed))

# $(1): folder of the results
define clock_tree_check
$(PYTHON) scripts/clock_tree.py --output $(1)/clock_tree.txt \
  $(foreach level,gccd_lane gccd,--sdc $(SDC_$(level)) \
    $(foreach corner,$(FLAT_TIMING_CORNERS),--run $(level) $(corner) $(1)/$(level)_func_$(corner).tsv))
endef

.PHONY: flat-timing clock-tree flat-timing-eco clock-tree-eco
flat-timing: $(call flat_timing_runs,$(FLAT_TIMING))
	@for run in $(basename $^); do echo "$$(basename $$run): $$(tail -n 2 $$run.txt | paste -sd " ")"; done
flat-timing-eco: $(call flat_timing_runs,$(FLAT_TIMING_ECO))
	@for run in $(basename $^); do echo "$$(basename $$run): $$(tail -n 2 $$run.txt | paste -sd " ")"; done

clock-tree: scripts/clock_tree.py $(call clock_tree_runs,$(FLAT_TIMING))
	$(call clock_tree_check,$(FLAT_TIMING))
clock-tree-eco: scripts/clock_tree.py $(call clock_tree_runs,$(FLAT_TIMING_ECO))
	$(call clock_tree_check,$(FLAT_TIMING_ECO))

# Setup margins by group and the longest nets of each level's final layout, slow corner, func mode
# $(1): level, $(2): the folder that holds the level's build folder, $(3): report folder,
# $(4): more environment. The top times its lanes by the slow lane view in the same folder.
MARGINS := $(BUILD)/margins

define margins_run
$(3)/$(1).passed: scripts/margins.tcl $(SDC_$(1)) $(SIGNOFF_PROCS) \
    $(2)/$(1)/7_final.odb $(if $(filter gccd,$(1)),$(2)/gccd_lane/gccd_lane_slow.lib)
	@mkdir -p $(3)
	@rm -f $$@
	@echo "margins of $(2)/$(1), log in $(3)/$(1).log"
	@GCCD_DESIGN=$(1) GCCD_SDC=$(SDC_$(1)) GCCD_BUILD=$(2) GCCD_REPORT=$(3)/$(1).txt $(4) \
	  $(LAYPNR) -no_init -no_splash -exit -threads $(THREADS) scripts/margins.tcl > $(3)/$(1).log 2>&1 \
	  || { cat $(3)/$(1).txt 2> /dev/null || tail -n 20 $(3)/$(1).log; exit 1; }
	@touch $$@
endef
$(foreach level,gccd_lane gccd,$(eval $(call margins_run,$(level),$(BUILD),$(MARGINS))))
$(foreach level,gccd_lane gccd,$(eval $(call margins_run,$(level),$(ECO),$(MARGINS)/eco,$(ECO_ENVIRONMENT))))

.PHONY: margins margins-eco
margins: $(foreach level,gccd_lane gccd,$(MARGINS)/$(level).passed)
	@cat $(foreach level,gccd_lane gccd,$(MARGINS)/$(level).txt)
margins-eco: $(foreach level,gccd_lane gccd,$(MARGINS)/eco/$(level).passed)
	@cat $(foreach level,gccd_lane gccd,$(MARGINS)/eco/$(level).txt)

# Synthesis of a top whose RTL lies elsewhere, such as the metal fix's patched copy
# $(1): build folder, $(2): file that lists the RTL
define synthesize_in
@mkdir -p $(1)
@echo "synthesis of gccd from $(2), log in $(1)/1_synth.log"
@GCCD_DESIGN=gccd GCCD_BUILD=$(1) GCCD_SDC=$(SDC_gccd) GCCD_RTL_LIST=$(2) \
  GCCD_THREADS=$(THREADS) $(GATESYN) tools/synth.tcl > $(1)/1_synth.log 2>&1 \
  || { tail -n 30 $(1)/1_synth.log; exit 1; }
endef
