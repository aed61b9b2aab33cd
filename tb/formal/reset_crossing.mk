# Proof that what an APB read returns changes only at pclk edges, on release 1.3 and 1.2
# Included after eco/metal_fix.mk, which makes release 1.3's sources.

RESET_CROSSING := $(BUILD)/reset_crossing
RESET_CROSSING_HARNESS := tb/formal/kit_cells.sv tb/formal/proof_reset_crossing.sv
RESET_CROSSING_FILES := $(RESET_CROSSING_HARNESS) tb/formal/reset_crossing.sby tb/formal/reset_crossing_trace.py tb/formal/reset_crossing.mk
RELEASE_1_2_SOURCE := $(BUILD)/metal_fix/src_1_2
RTL_gccd_release_1_3 := $(patsubst build/metal_fix/src/%,$(METAL_FIX_SOURCE)/%,$(RTL_gccd_metal_fix))
RTL_gccd_release_1_2 := $(patsubst rtl/%,$(RELEASE_1_2_SOURCE)/rtl/%,$(RTL_gccd))

# Release 1.2: the RTL with the metal fix's RTL patch alone
# A hunk that needs an offset or fuzz fails, as in eco/metal_fix.mk.
$(RELEASE_1_2_SOURCE)/files.txt: eco/metal_fix/rtl.patch $(wildcard rtl/*.sv) designs/gccd.json tb/formal/reset_crossing.mk
	@rm -rf $(RELEASE_1_2_SOURCE) && mkdir -p $(RELEASE_1_2_SOURCE)/rtl
	@cp rtl/*.sv $(RELEASE_1_2_SOURCE)/rtl/
	@log=$(RELEASE_1_2_SOURCE)/rtl.log; \
	if ! patch -p1 --fuzz=0 --batch --no-backup-if-mismatch -d $(RELEASE_1_2_SOURCE) -i $(CURDIR)/eco/metal_fix/rtl.patch > $$log 2>&1 \
	   || grep -Eiq 'offset|fuzz|reversed|ignor' $$log; then \
	  echo "eco/metal_fix/rtl.patch does not apply cleanly:"; cat $$log; exit 1; \
	fi; \
	cat $$log
	@for file in $(RTL_gccd_release_1_2); do \
	  test -s $$file || { echo "no $$file after patching"; exit 1; }; \
	done
	@printf '%s\n' $(RTL_gccd_release_1_2) > $@

# $(1): run folder, $(2): RTL files, $(3): sby tasks
# The status of sby is left in the folder's status.txt.
define reset_crossing_sby
@rm -rf $(1) && mkdir -p $(1)
@printf '%s\n' $(abspath $(2) $(RESET_CROSSING_HARNESS)) > $(1)/sources.f
@cp tb/formal/reset_crossing.sby $(1)/
@echo "sby on $(words $(2)) RTL files, tasks $(3), log in $(1)/sby.log"
@cd $(1) && { sby -f -j $(THREADS) reset_crossing.sby $(3) > sby.log 2>&1 && echo 0 || echo $$?; } > status.txt
@grep -E '\] (summary: +(reached|unreached|failed)|DONE)' $(1)/sby.log | sed -e 's/^SBY [0-9:]* //' -e 's/ at [^ ]*proof_reset_crossing.sv:[0-9.-]*//' | awk '!seen[$$0]++'
endef

# Release 1.3 must pass every task: the covers reach a counter above 0 when rst_n falls and a
# count after a whole core reset within the bounded depth, BMC finds nothing to that depth,
# and PDR proves every property without a bound.
prove-reset-crossing: $(METAL_FIX_SOURCE)/files.txt $(RESET_CROSSING_FILES)
	@for file in $(RTL_gccd_release_1_3); do \
	  grep -Fxq $$file $< || { echo "$$file is not among the patched sources in $<"; exit 1; }; \
	done
	$(call reset_crossing_sby,$(RESET_CROSSING)/release_1_3,$(RTL_gccd_release_1_3),cover bmc pdr)
	@test "$$(cat $(RESET_CROSSING)/release_1_3/status.txt)" = 0 \
	  || { echo "FAIL reset crossing on release 1.3: not every property is proved"; exit 1; }
	@echo "PASS reset crossing on release 1.3: proved by PDR, and BMC finds nothing to depth $$(sed -n 's/^depth //p' tb/formal/reset_crossing.sby)"

# Release 1.2 must give a counterexample in which a counter changes between pclk edges
prove-reset-crossing-base: $(RELEASE_1_2_SOURCE)/files.txt $(RESET_CROSSING_FILES)
	$(call reset_crossing_sby,$(RESET_CROSSING)/release_1_2,$(RTL_gccd_release_1_2),base)
	@grep -q 'DONE (FAIL' $(RESET_CROSSING)/release_1_2/sby.log \
	  || { echo "FAIL reset crossing on release 1.2: sby gave no counterexample"; exit 1; }
	@$(PYTHON) tb/formal/reset_crossing_trace.py $(abspath $(RESET_CROSSING))/release_1_2/sby.log \
	  || { echo "FAIL reset crossing on release 1.2: no counter changes between pclk edges"; exit 1; }
	@echo "PASS reset crossing on release 1.2: rst_n clears a counter between pclk edges, as expected"

.PHONY: prove-reset-crossing prove-reset-crossing-base
