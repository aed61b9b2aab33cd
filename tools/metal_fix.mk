# Top bench runs on netlists, for the metal fix's gate-level targets (eco/metal_fix.mk)

# $(1): folder of the runs, $(2): design and bench files, $(3): bench top, $(4): file of runs,
# one line of plusargs each, $(5): clock period in ns, $(6): a failure line (extended regular
# expression) that every run must print, or nothing.
# Without $(6) a run passes as in simulate. With it, a run passes only when it does not end in
# BENCH PASS, prints that line, and prints no BENCH FAIL of another kind but the final count.
define simulate_netlist
@mkdir -p $(1)
@test -s $(4) || { echo "no runs in $(4)"; exit 1; }
@failed=0; number=0; \
while IFS= read -r words; do \
  number=$$((number + 1)); \
  log=$(1)/run$$number.log; \
  if $(POPPY) sim -nospecify --timescale 1ns/1ps --top $(3) --seed 1 --threads $(THREADS) --build-threads $(THREADS) \
       $(2) $(SIMULATION_MODELS) +period_ns=$(5) $$words > $$log 2> $$log.err; then status=0; else status=$$?; fi; \
  last="$$(tail -n 1 $$log)"; \
  if [ -z '$(6)' ]; then \
    if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
      echo "PASS run $$number: $$words"; \
    else \
      echo "FAIL run $$number: $$words (log $$log)"; tail -n 5 $$log $$log.err; failed=1; \
    fi; \
  elif others=$$(grep "BENCH FAIL" $$log | grep -Ev '$(6)' | grep -Evc '^BENCH FAIL ([0-9]+ failures|stopped after [0-9]+ failures)$$' || true); \
       [ "$$last" != "BENCH PASS" ] && grep -Eq '$(6)' $$log && [ "$$others" = 0 ]; then \
    echo "PASS run $$number: $$words, failed as expected: $$(grep -Ec '$(6)' $$log) lines such as"; \
    grep -E -m 1 '$(6)' $$log; \
  else \
    echo "FAIL run $$number: $$words (log $$log), expected to fail with '$(6)' alone:"; \
    grep "BENCH" $$log | head -n 5; tail -n 3 $$log.err; failed=1; \
  fi; \
done < $(4); exit $$failed
endef
