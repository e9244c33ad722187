# Top-level testbench runs

BENCH_DIR     ?= build/bench
BENCH_THREADS ?= 3
BENCH_PERIOD  ?= 1.176
BENCH_RTL     ?= rtl/rse_pkg.sv $(filter-out rtl/rse_pkg.sv,$(wildcard rtl/*.sv)) $(wildcard rtl/models/*.v)
BENCH_SOURCES := tb/rse_model.sv tb/rse_tb.sv
BENCH_BINARY  := $(BENCH_DIR)/obj/Vrse_tb

$(BENCH_BINARY): $(BENCH_RTL) $(BENCH_SOURCES) tb/rse_tests.svh tb/rse_model_cases.svh $(wildcard tests/cases/*.svh)
	@mkdir -p $(BENCH_DIR)
	@echo "building the testbench"
	@verilator --binary --timing -Wno-fatal -j $(BENCH_THREADS) --top-module rse_tb \
	  -Mdir $(BENCH_DIR)/obj $(BENCH_RTL) $(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1 || \
	  { grep -E '^%Error' $(BENCH_DIR)/build.log; exit 1; }

# A run passes when its last line before the simulator's closing report is BENCH PASS
.PHONY: bench
bench: $(BENCH_BINARY)
	@passed=0; failed=0; total=0; \
	while read -r arguments; do \
	  case "$$arguments" in ''|'#'*) continue ;; esac; \
	  name=$$(echo "$$arguments" | sed 's/^+//; s/ +/,/g'); \
	  log="$(BENCH_DIR)/$$name.log"; \
	  start=$$(date +%s%N); \
	  $(BENCH_BINARY) $$arguments +period_ns=$(BENCH_PERIOD) > "$$log" 2>&1; \
	  elapsed=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  total=$$(( total + elapsed )); \
	  verdict=$$(sed -e '/^- .*: Verilog \$$finish/,$$d' -e '/^- S i m u l a t i o n/,$$d' "$$log" | tail -n 1); \
	  if [ "$$verdict" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$$log"; then \
	    passed=$$(( passed + 1 )); echo "PASS $$name ($$elapsed ms)"; \
	  else \
	    failed=$$(( failed + 1 )); echo "FAIL $$name ($$elapsed ms), see $$log"; \
	  fi; \
	done < tb/runs.txt; \
	echo "runs took $$total ms"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Every run again in the four-state simulator, so that an unknown value stops a check
.PHONY: bench-four-state
bench-four-state:
	@mkdir -p $(BENCH_DIR)/four_state
	@passed=0; failed=0; listed_misses=0; \
	while read -r arguments; do \
	  case "$$arguments" in ''|'#'*) continue ;; esac; \
	  name=$$(echo "$$arguments" | sed 's/^+//; s/ +/,/g'); \
	  log="$(BENCH_DIR)/four_state/$$name.log"; \
	  $(FOUR_STATE_SIM) $(BENCH_RTL) $(BENCH_SOURCES) $$arguments +period_ns=$(BENCH_PERIOD) > "$$log" 2>&1; \
	  if grep -q '^BENCH PASS' "$$log" && ! grep -q 'BENCH FAIL' "$$log"; then \
	    passed=$$(( passed + 1 )); echo "PASS $$name (four-state)"; \
	  else \
	    failed=$$(( failed + 1 )); echo "FAIL $$name (four-state), see $$log"; \
	  fi; \
	done < tb/runs.txt; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Randomized runs over many seeds
# A seed that fails is a miss unless signoff/pending lists it as sweep:TEST:seed=N, and a listed seed that
# passes is a stale row. Both fail the target.
SWEEP_RUNS ?= random:400 backpressure:100
SWEEP_JOBS ?= 4

.PHONY: sweep
sweep: $(BENCH_BINARY)
	@mkdir -p $(BENCH_DIR)/sweep
	@for run in $(SWEEP_RUNS); do \
	  for seed in $$(seq 1 $${run#*:}); do echo "$${run%%:*} $$seed"; done; \
	done | xargs -P $(SWEEP_JOBS) -L 1 sh -c \
	  'log=$(BENCH_DIR)/sweep/$$0_$$1.log; \
	   $(BENCH_BINARY) +test=$$0 +seed=$$1 +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	   if grep -q "^BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log; \
	   then echo "$$0 $$1 pass"; else echo "$$0 $$1 fail"; fi' | sort -k1,1 -k2n > $(BENCH_DIR)/sweep/results.txt
	@passed=0; failed=0; listed_misses=0; expected=0; \
	for run in $(SWEEP_RUNS); do expected=$$((expected + $${run#*:})); done; \
	while read -r test seed verdict; do \
	  log=$(BENCH_DIR)/sweep/$${test}_$$seed.log; \
	  listed=0; grep -q "^sweep:$$test:seed=$$seed[[:space:]]" signoff/pending 2>/dev/null && listed=1; \
	  if [ "$$verdict" = pass ] && [ $$listed -eq 0 ]; then passed=$$((passed + 1)); \
	  elif [ "$$verdict" = fail ] && [ $$listed -eq 1 ]; then \
	    listed_misses=$$((listed_misses + 1)); echo "sweep: $$test seed $$seed fails, listed in signoff/pending: $$(grep -m1 ERROR $$log)"; \
	  elif [ "$$verdict" = fail ]; then \
	    failed=$$((failed + 1)); echo "sweep: $$test seed $$seed FAIL: $$(grep -m1 ERROR $$log)"; \
	  else failed=$$((failed + 1)); echo "sweep: $$test seed $$seed passes but signoff/pending lists it"; fi; \
	done < $(BENCH_DIR)/sweep/results.txt; \
	[ $$(wc -l < $(BENCH_DIR)/sweep/results.txt) -eq $$expected ] || { echo "sweep: not every seed ran"; failed=$$((failed + 1)); }; \
	echo "sweep: $$expected runs of $(SWEEP_RUNS), $$listed_misses listed misses"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
