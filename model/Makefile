# Models

BUILD ?= ../build/model
THREADS ?= 4
MODEL_TIMEOUT ?= 300
PYTHON ?= python3
MERGE_DEPTH ?= 2

MURPHI_MODELS := credit_protocol release_pipeline

.PHONY: all murphi check self-test traces clean FORCE
.DELETE_ON_ERROR:
.SECONDARY:

all: check murphi

# Murphi models

murphi: $(MURPHI_MODELS:%=$(BUILD)/murphi/%.log)

$(BUILD)/murphi/%.c: murphi/%.m
	@mkdir -p $(@D)
	rumur --threads $(THREADS) --deadlock-detection stuck --output $@ $<

$(BUILD)/murphi/%: $(BUILD)/murphi/%.c
	$(CC) -std=gnu11 -O2 -mcx16 -o $@ $< -lpthread

# Run each verifier under a time limit and keep its log only when it passes
$(BUILD)/murphi/%.log: $(BUILD)/murphi/% FORCE
	@echo "running $* (limit $(MODEL_TIMEOUT) s)"
	timeout $(MODEL_TIMEOUT) $< > $@.tmp 2>&1 || { tail -40 $@.tmp; echo "$* FAILED"; exit 1; }
	@grep -q "No error found" $@.tmp || { tail -40 $@.tmp; echo "$* FAILED"; exit 1; }
	@grep -A2 "State Space Explored" $@.tmp | tail -1
	@mv $@.tmp $@
	@echo "$* passed"

# Python models

check: self-test traces

self-test:
	$(PYTHON) rqn_cycle.py --self-test --merge-depth $(MERGE_DEPTH)

traces:
	$(PYTHON) rqn_model.py ../tests/cases/trace_good.log
	@echo "expecting the next log to fail"
	@$(PYTHON) rqn_model.py ../tests/cases/trace_order_swapped.log; \
	  if [ $$? -eq 1 ]; then echo "bad log rejected"; else echo "bad log not rejected"; exit 1; fi

clean:
	rm -rf $(BUILD)/murphi
