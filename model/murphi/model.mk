MODEL_SOURCE := model/murphi
MODEL_BUILD := build/murphi
MODEL_THREADS ?= 1
MODEL_TIMEOUT := 300
MODELS := writes allocator planes plane_pipeline

# the pipelines' clock rule is always enabled, so their own watchdog assertion stands in for rumur's deadlock check
writes_RUMUR_FLAGS := --deadlock-detection stuttering
allocator_RUMUR_FLAGS := --deadlock-detection off
planes_RUMUR_FLAGS := --deadlock-detection stuttering
plane_pipeline_RUMUR_FLAGS := --deadlock-detection off

.PHONY: model
model: $(patsubst %,$(MODEL_BUILD)/%.log,$(MODELS))

$(MODEL_BUILD)/%.c: $(MODEL_SOURCE)/%.m
	mkdir -p $(MODEL_BUILD)
	rumur $($*_RUMUR_FLAGS) --threads $(MODEL_THREADS) --colour off --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# a model that runs past five minutes on one core fails, since it must then be cut down
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.verifier
	@echo "model $*"
	@status=0; timeout $(MODEL_TIMEOUT) $< > $@.partial 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then echo "model $*: did not finish in $(MODEL_TIMEOUT) s"; exit 1; fi; \
	if [ $$status -ne 0 ]; then tail -n 60 $@.partial; echo "model $*: FAILED"; exit 1; fi
	@grep -q '^[[:space:]]*No error found' $@.partial || { tail -n 20 $@.partial; echo "model $*: FAILED"; exit 1; }
	@mv $@.partial $@
	@grep -A2 '^State Space Explored' $@ | tail -n 1
