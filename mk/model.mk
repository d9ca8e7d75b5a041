# Murphi models, checked with rumur outside CI

MODEL_BUILD := $(BUILD)/model
MODELS := filter crossing
MODEL_TARGETS := $(addprefix model-,$(MODELS))

# Checker threads are pinned so that runs repeat. A model that runs past
# five minutes is cut down, so the time-out is a failure.
MODEL_THREADS := 4
MODEL_TIMEOUT := 300

.PHONY: model $(MODEL_TARGETS)
model: $(MODEL_TARGETS)

$(MODEL_TARGETS): model-%:
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --output $(MODEL_BUILD)/$*.c $(ROOT)/model/$*.m
	cc -O2 -mcx16 -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1 || { grep -v 'states explored in' $(MODEL_BUILD)/$*.log | tail -n 60; echo "model $*: FAIL (see $(MODEL_BUILD)/$*.log)"; exit 1; }
	grep -q 'No error found' $(MODEL_BUILD)/$*.log
	@echo "model $*: PASS, $$(grep -o '[0-9]* states, [0-9]* rules fired in [0-9]*s' $(MODEL_BUILD)/$*.log)"
