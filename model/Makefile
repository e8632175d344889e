HERE := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
BUILD ?= $(abspath $(HERE)../build/model)
MODELS := page_protocol readout_pipeline
THREADS := 4
LIMIT := 300

.PHONY: model rumur $(MODELS)

model: $(MODELS)

rumur:
	@command -v rumur >/dev/null || { apt-get update && apt-get install -y rumur; }

# The verifier exits non-zero on a failed invariant or assertion, a deadlock,
# a failed liveness property or a cover that is never reached.
$(MODELS): rumur
	mkdir -p $(BUILD)
	rumur --threads $(THREADS) --output $(BUILD)/$@.c $(HERE)$@.m
	cc -std=gnu11 -O2 -mcx16 -pthread -o $(BUILD)/$@ $(BUILD)/$@.c
	timeout $(LIMIT) $(BUILD)/$@ > $(BUILD)/$@.log 2>&1 || { grep -v 'states explored\|constraints proved' $(BUILD)/$@.log | tail -n 60; echo "$@: FAIL"; exit 1; }
	grep -q 'No error found' $(BUILD)/$@.log
	@echo "$@: PASS, $$(grep 'rules fired in' $(BUILD)/$@.log | tail -n 1 | sed 's/^[[:space:]]*//')"
