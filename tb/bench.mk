# Top-level testbench runs

BENCH_DIR     ?= build/bench
BENCH_THREADS ?= 3
BENCH_PERIOD  ?= 1.176
BENCH_RTL     ?= rtl/rse_pkg.sv $(filter-out rtl/rse_pkg.sv,$(wildcard rtl/*.sv)) $(wildcard rtl/models/*.v)
BENCH_SOURCES := tb/rse_model.sv tb/rse_tb.sv
BENCH_BINARY  := $(BENCH_DIR)/obj/Vrse_tb

$(BENCH_BINARY): $(BENCH_RTL) $(BENCH_SOURCES) tb/rse_tests.svh tb/rse_model_cases.svh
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
	@passed=0; failed=0; \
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
