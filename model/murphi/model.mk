MODEL_SOURCE := model/murphi
MODEL_BUILD := build/murphi
MODEL_THREADS ?= 2
MODELS := writes allocator

# the allocator's clock rule is always enabled, so its own watchdog assertion stands in for rumur's deadlock check
writes_RUMUR_FLAGS := --deadlock-detection stuttering
allocator_RUMUR_FLAGS := --deadlock-detection off

.PHONY: model
model: $(patsubst %,$(MODEL_BUILD)/%.log,$(MODELS))

$(MODEL_BUILD)/%.c: $(MODEL_SOURCE)/%.m
	mkdir -p $(MODEL_BUILD)
	rumur $($*_RUMUR_FLAGS) --threads $(MODEL_THREADS) --colour off --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.verifier
	@echo "model $*"
	@if ! $< > $@.partial 2>&1; then tail -n 60 $@.partial; echo "model $*: FAILED"; exit 1; fi
	@grep -q '^[[:space:]]*No error found' $@.partial || { tail -n 20 $@.partial; echo "model $*: FAILED"; exit 1; }
	@mv $@.partial $@
	@grep -A2 '^State Space Explored' $@ | tail -n 1
