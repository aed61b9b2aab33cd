# Metal fix of the kit-update ECO top
# Release 1.2 added STATUS.uncorrectable_seen and ID version 0x02 (rtl.patch, tb.patch), and
# release 1.3 keeps rst_n from clearing at once what the APB side reads (reset.patch). Each patch
# is a diff from the repository's root (a/rtl/..., a/tb/...), applied in this order with patch -p1
# in build/metal_fix/src.

include tools/metal_fix.mk

METAL_FIX := $(BUILD)/metal_fix
METAL_FIX_SOURCE := $(METAL_FIX)/src
METAL_FIX_PATCHES := eco/metal_fix/rtl.patch eco/metal_fix/tb.patch eco/metal_fix/reset.patch

RTL_gccd_metal_fix := $(call json_value,gccd_metal_fix,['files'])
BENCH_gccd_metal_fix := $(call json_value,gccd_metal_fix,['bench']['files'])
BENCH_TOP_gccd_metal_fix := $(call json_value,gccd_metal_fix,['bench']['top'])
PERIOD_gccd_metal_fix := $(PERIOD_gccd)

# Patched copies of every RTL file and of the top bench
# A hunk that needs an offset or fuzz fails too, since it means that the frozen files moved
# under the patch.
$(METAL_FIX_SOURCE)/files.txt: $(METAL_FIX_PATCHES) $(wildcard rtl/*.sv) $(BENCH_gccd) designs/gccd_metal_fix.json eco/metal_fix.mk
	@test "$(RTL_gccd_metal_fix)" = "$(patsubst rtl/%,$(METAL_FIX_SOURCE)/rtl/%,$(RTL_gccd))" \
	  || { echo "designs/gccd_metal_fix.json must list the files of designs/gccd.json under $(METAL_FIX_SOURCE)"; exit 1; }
	@rm -rf $(METAL_FIX_SOURCE) && mkdir -p $(METAL_FIX_SOURCE)/rtl $(METAL_FIX_SOURCE)/tb
	@cp rtl/*.sv $(METAL_FIX_SOURCE)/rtl/
	@cp $(BENCH_gccd) $(METAL_FIX_SOURCE)/tb/
	@for patch in $(METAL_FIX_PATCHES); do \
	  log=$(METAL_FIX_SOURCE)/$$(basename $$patch .patch).log; \
	  if ! patch -p1 --fuzz=0 --batch --no-backup-if-mismatch -d $(METAL_FIX_SOURCE) -i $(CURDIR)/$$patch > $$log 2>&1 \
	     || grep -Eiq 'offset|fuzz|reversed|ignor' $$log; then \
	    echo "$$patch does not apply cleanly:"; cat $$log; exit 1; \
	  fi; \
	  cat $$log; \
	done
	@for file in $(RTL_gccd_metal_fix) $(BENCH_gccd_metal_fix); do \
	  test -s $$file || { echo "no $$file after patching"; exit 1; }; \
	done
	@printf '%s\n' $(RTL_gccd_metal_fix) $(BENCH_gccd_metal_fix) > $@

metal-fix-source: $(METAL_FIX_SOURCE)/files.txt

# The patched bench on the patched RTL, every run
bench-metal-fix: $(METAL_FIX_SOURCE)/files.txt
	$(call simulate,gccd_metal_fix)

# Gate-level runs of the new checks
# Every run that reads STATUS.uncorrectable_seen or ID carries them, and each of their failure
# lines begins with one of the two names.
METAL_FIX_CHECK_TESTS := workload apb reset_core reset_apb reset_both random test_mode
METAL_FIX_FAILURE := ^BENCH FAIL (uncorrectable_seen|ID):
METAL_FIX_PACKAGE := $(METAL_FIX_SOURCE)/rtl/gccd_pkg.sv
METAL_FIX_BASE_NETLISTS := $(ECO)/gccd/7_final.v $(ECO)/gccd_lane/7_final.v
METAL_FIX_NETLISTS ?= $(METAL_FIX)/gccd/7_final.v $(ECO)/gccd_lane/7_final.v

$(METAL_FIX)/gate_runs.txt: designs/gccd_metal_fix.json eco/metal_fix.mk
	@mkdir -p $(@D)
	@$(PYTHON) -c "import json; runs = json.load(open('$<'))['bench']['plusargs']; \
	  print('\n'.join(run for run in runs if run.split()[0].removeprefix('+test=') in '$(METAL_FIX_CHECK_TESTS)'.split()))" > $@
	@test $$(wc -l < $@) -eq $(words $(METAL_FIX_CHECK_TESTS)) \
	  || { echo "designs/gccd_metal_fix.json has no single run for each of $(METAL_FIX_CHECK_TESTS)"; exit 1; }

# The package gives the bench D and the scan width. The netlists are not made here, since
# they come from the ECO and the fix's own layout.
# $(1): netlists, $(2): folder of the runs, $(3): failure line that every run must print, or nothing
define metal_fix_gates
@for file in $(1); do test -s $$file || { echo "no netlist $$file"; exit 1; }; done
@echo "gate-level runs on $(1), logs in $(2)"
$(call simulate_netlist,$(2),$(METAL_FIX_PACKAGE) $(filter-out $(METAL_FIX_PACKAGE),$(1)) $(BENCH_gccd_metal_fix),$(BENCH_TOP_gccd_metal_fix),$(METAL_FIX)/gate_runs.txt,$(PERIOD_gccd_metal_fix),$(3))
endef

# Release 1.1's ECO top must fail every one of these runs on the new checks alone
gates-metal-fix-base: $(METAL_FIX_SOURCE)/files.txt $(METAL_FIX)/gate_runs.txt
	$(call metal_fix_gates,$(METAL_FIX_BASE_NETLISTS),$(METAL_FIX)/gates_base,$(METAL_FIX_FAILURE))

gates-metal-fix: $(METAL_FIX_SOURCE)/files.txt $(METAL_FIX)/gate_runs.txt
	$(call metal_fix_gates,$(METAL_FIX_NETLISTS),$(METAL_FIX)/gates,)

.PHONY: metal-fix-source bench-metal-fix gates-metal-fix-base gates-metal-fix
