# Top-level testbench runs

BENCH_DIR     ?= build/bench
BENCH_THREADS ?= 3
BENCH_PERIOD  ?= 1.176
BENCH_RTL     ?= rtl/rse_pkg.sv $(filter-out rtl/rse_pkg.sv,$(wildcard rtl/*.sv)) $(wildcard rtl/models/*.v)
BENCH_SOURCES := tb/rse_model.sv tb/rse_tb.sv
BENCH_BINARY  := $(BENCH_DIR)/obj/Vrse_tb

# Checks that look inside the design, bound into the bench only by this build
BENCH_CHECKS  := tb/rse_macro_checks.sv tb/rse_order_checks.sv tb/rse_apb_checks.sv tb/rse_checkpoint_upset.sv

$(BENCH_BINARY): $(BENCH_RTL) $(BENCH_SOURCES) $(BENCH_CHECKS) tb/rse_tests.svh tb/rse_model_cases.svh tb/rse_acceptance.svh $(wildcard tests/cases/*.svh)
	@mkdir -p $(BENCH_DIR)
	@echo "building the testbench"
	@verilator --binary --timing -Wno-fatal -j $(BENCH_THREADS) --top-module rse_tb \
	  -Mdir $(BENCH_DIR)/obj $(BENCH_RTL) $(BENCH_SOURCES) $(BENCH_CHECKS) > $(BENCH_DIR)/build.log 2>&1 || \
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
	  $(FOUR_STATE_SIM) $(BENCH_RTL) $(BENCH_SOURCES) $(BENCH_CHECKS) $$arguments +period_ns=$(BENCH_PERIOD) > "$$log" 2>&1; \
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

# Acceptance runs
# They stay out of runs.txt, because sign-off repeats every run of that file for each mutant. Each fault
# is macro:row:bit:stuck value, with macros numbered as BIST_FAIL gives them.
ACCEPTANCE_DIR    = $(BENCH_DIR)/acceptance
ACCEPTANCE_FAULTS ?= 0:0:0:1 1:255:33:0 2:18:5:1 3:47:21:0 4:64:32:1 5:93:12:0 6:110:33:1 7:127:1:0 \
	8:128:30:1 9:160:32:0 10:177:9:1 11:203:27:0 12:219:16:1 13:236:2:0 14:241:33:1 15:254:17:0 \
	16:31:45:1 17:13:0:0

# Run the bench once and leave PASS or FAIL in the shell variable verdict
# $(1) plusargs, $(2) log
define acceptance_run
$(BENCH_BINARY) $(1) +period_ns=$(BENCH_PERIOD) > $(2) 2>&1; \
last=$$(sed -e '/^- .*: Verilog \$$finish/,$$d' -e '/^- S i m u l a t i o n/,$$d' $(2) | tail -n 1); \
if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(2); then verdict=PASS; else verdict=FAIL; fi
endef

.PHONY: acceptance test-acceptance
acceptance: $(BENCH_BINARY)
	@mkdir -p $(ACCEPTANCE_DIR)
	@{ echo "+test=bist_macros"; \
	  for fault in $(ACCEPTANCE_FAULTS); do \
	    echo "$$fault" | awk -F: '{ print "+test=bist_fault +fault_macro=" $$1 " +fault_row=" $$2 " +fault_bit=" $$3 " +fault_value=" $$4 }'; \
	  done; \
	  echo "+test=latency_banks"; } > $(ACCEPTANCE_DIR)/runs.txt
	@passed=0; failed=0; \
	while read -r arguments; do \
	  name=$$(echo "$$arguments" | sed 's/^+//; s/ +/,/g'); \
	  log="$(ACCEPTANCE_DIR)/$$name.log"; \
	  $(call acceptance_run,$$arguments,"$$log"); \
	  result=$$( { grep -h -o -E 'BIST_FAIL [0-9a-f]+: .*|^FIGURE (bist_cycles|return_latency_cycles|mispredict_latency_cycles) .*' "$$log"; \
	    grep -h -o -E '[0-9]+ macros active in one BIST cycle' "$$log" | tail -n 1; } | \
	    sed -e 's/^FIGURE //' -e 's/\([0-9]*\) macros active in one BIST cycle/at most \1 macros active/' | paste -s -d ';' | sed 's/;/, /g'); \
	  if [ $$verdict = PASS ]; then passed=$$((passed + 1)); echo "PASS $$name: $$result"; \
	  else failed=$$((failed + 1)); echo "FAIL $$name, see $$log: $$(grep -m1 ERROR "$$log")"; fi; \
	done < $(ACCEPTANCE_DIR)/runs.txt; \
	grep -h '^bank [0-7]: return latency' $(ACCEPTANCE_DIR)/test=latency_banks.log 2>/dev/null | sed 's/^/latency_banks: /'; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Show that the acceptance checks fail on a wrong macro number and on a lower limit of active macros
test-acceptance: $(BENCH_BINARY)
	@mkdir -p $(ACCEPTANCE_DIR)/test
	@echo "test-acceptance: failing cell in macro 4, with macro 5 expected in BIST_FAIL"
	@log=$(ACCEPTANCE_DIR)/test/wrong_macro.log; \
	$(call acceptance_run,+test=bist_fault +fault_macro=4 +fault_row=64 +fault_bit=32 +fault_value=1 +expect_macro=5,$$log); \
	if [ $$verdict = PASS ]; then \
	  echo "test-acceptance: FAIL, the run passed with macro 5 expected, see $$log"; exit 1; \
	elif [ $$(grep -c '^ERROR' $$log) -ne 1 ] || \
	     ! grep -q '^ERROR .*BIST_FAIL reads 80004004, expected macro 5 at address 64' $$log; then \
	  echo "test-acceptance: FAIL, the run did not fail on the macro number alone, see $$log"; exit 1; \
	else \
	  echo "test-acceptance: the run failed as it must: $$(grep -m1 '^ERROR' $$log)"; \
	fi
	@echo "test-acceptance: clean BIST run with at most 7 active macros allowed"
	@log=$(ACCEPTANCE_DIR)/test/macro_limit.log; \
	$(call acceptance_run,+test=bist_macros +macro_limit=7,$$log); \
	if [ $$verdict = PASS ]; then \
	  echo "test-acceptance: FAIL, the run passed with 8 active macros over a limit of 7, see $$log"; exit 1; \
	elif ! grep -q '^ERROR .*: 8 macros active in one BIST cycle' $$log; then \
	  echo "test-acceptance: FAIL, the run did not fail on the active macros, see $$log"; exit 1; \
	else \
	  echo "test-acceptance: the run failed as it must: $$(grep -m1 '^ERROR' $$log)"; \
	fi
	@echo "test-acceptance: PASS"

# Checkpoint upsets
# The scenario runs once clean and then once for each bit of the three copies of the sequence counter in the
# mispredicted branch's checkpoint entry (bits 62:56, 69:63 and 76:70), each run from its own reset.
CHECKPOINT_UPSET_DIR  = $(BENCH_DIR)/checkpoint_upset
CHECKPOINT_UPSET_BITS ?= $(shell seq 56 76)

.PHONY: bench-checkpoint-upset
bench-checkpoint-upset: $(BENCH_BINARY)
	@mkdir -p $(CHECKPOINT_UPSET_DIR)
	@passed=0; failed=0; start=$$(date +%s); \
	for bit in none $(CHECKPOINT_UPSET_BITS); do \
	  if [ $$bit = none ]; then arguments="+test=checkpoint_upset"; name="no upset"; \
	  else arguments="+test=checkpoint_upset +checkpoint_upset=$$bit"; name="bit $$bit"; fi; \
	  log="$(CHECKPOINT_UPSET_DIR)/$$bit.log"; \
	  $(call acceptance_run,$$arguments,"$$log"); \
	  if [ $$verdict = PASS ]; then passed=$$((passed + 1)); echo "PASS $$name"; \
	  else failed=$$((failed + 1)); echo "FAIL $$name, see $$log: $$(grep -m1 ERROR "$$log")"; fi; \
	done; \
	echo "checkpoint upsets took $$(( $$(date +%s) - start )) s"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Proofs for surviving mutants that no stimulus can catch
# Each proof runs on copies of the RTL, by induction or to the depth of its .sby file. MUTANT_PROOF_PLANT=1
# first applies the fault of the proof's .plant file (an RTL file and a sed substitution) to the copy, and
# every proof must then fail.
MUTANT_PROOFS      ?= spill_pop_order checkpoint_read_written spill_hold_recompute
MUTANT_PROOF_DIR    = $(BENCH_DIR)/mutant_proofs
MUTANT_PROOF_PLANT ?= 0

.PHONY: mutant-proofs
mutant-proofs:
	@passed=0; failed=0; \
	for proof in $(MUTANT_PROOFS); do \
	  work=$(MUTANT_PROOF_DIR)/$$proof; \
	  rm -rf $$work; mkdir -p $$work/src; \
	  cp rtl/*.sv tests/cases/mutant_proofs/$$proof.sv $$work/src/; \
	  sed -e 's#^\.\./\.\./\.\./rtl/#src/#' -e 's#^\([a-z_]*\.sv\)$$#src/\1#' \
	    tests/cases/mutant_proofs/$$proof.sby > $$work/$$proof.sby; \
	  if [ "$(MUTANT_PROOF_PLANT)" = 1 ]; then \
	    file=$$(cut -d' ' -f1 tests/cases/mutant_proofs/$$proof.plant); \
	    sed -i "$$(cut -d' ' -f2- tests/cases/mutant_proofs/$$proof.plant)" $$work/src/$$file; \
	    if cmp -s rtl/$$file $$work/src/$$file; then echo "$$proof: the planted fault matches nothing in $$file"; fi; \
	    echo "$$proof: fault planted in $$file"; \
	  fi; \
	  mode=$$(sed -n 's/^mode //p' $$work/$$proof.sby); \
	  depth=$$(sed -n 's/^depth //p' $$work/$$proof.sby); \
	  echo "$$proof: $$mode to depth $$depth"; \
	  start=$$(date +%s); \
	  if (cd $$work && sby -f $$proof.sby > sby.log 2>&1); then \
	    passed=$$((passed + 1)); echo "PASS $$proof ($$(grep -m1 -o -E 'successful proof by k-induction|DONE \(PASS' $$work/sby.log), $$(( $$(date +%s) - start )) s)"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL $$proof: $$(grep -m1 -E 'Assert failed|DONE' $$work/sby.log), see $$work/sby.log"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
