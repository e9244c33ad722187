# Protocol models

RUMUR   ?= rumur
CC      ?= cc
BUILD   ?= ../build/model
THREADS ?= 2
LIMIT   ?= 300

MODELS  := rse_messages rse_pipeline

# The verifiers use 128-bit compare-and-swap, hence -mcx16.
CFLAGS  := -std=c11 -O2 -mcx16

.PHONY: model clean $(MODELS)

model: $(MODELS)

$(MODELS): %: $(BUILD)/%
	@echo "model $*: running with $(THREADS) threads, limit $(LIMIT) s"
	@start=$$(date +%s); \
	timeout $(LIMIT) $(BUILD)/$* > $(BUILD)/$*.log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' $(BUILD)/$*.log | tail -1); \
	if [ $$status -eq 124 ]; then \
	  echo "model $*: FAIL, time limit of $(LIMIT) s reached"; exit 1; \
	elif [ $$status -ne 0 ] || ! grep -q "No error found" $(BUILD)/$*.log; then \
	  reason=$$(grep -A2 "error trace for" $(BUILD)/$*.log | tail -1 | sed 's/^[[:space:]]*//'); \
	  echo "model $*: FAIL, $${reason:-exit status $$status}, trace in $(BUILD)/$*.log"; exit 1; \
	else \
	  echo "model $*: PASS, $$states states in $$seconds s"; \
	fi

$(BUILD)/%: %.m | $(BUILD)
	@command -v $(RUMUR) > /dev/null || { echo "model: rumur not found, install the Debian package rumur"; exit 1; }
	$(RUMUR) --threads $(THREADS) --pack-state off --quiet $< --output $@.c
	$(CC) $(CFLAGS) $@.c -o $@ -lpthread

$(BUILD):
	mkdir -p $@

clean:
	rm -rf $(BUILD)
