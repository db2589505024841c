# Protocol models

MODEL_BUILD := build/model
MODEL_TIMEOUT := 300
MODELS := slot_protocol slice_pipeline

.PHONY: model model-tool $(addprefix model-,$(MODELS))

model: $(addprefix model-,$(MODELS))
	@echo "model: every model passed"

model-tool:
	@command -v rumur >/dev/null 2>&1 || { \
	  echo "model: rumur not found, install it with: apt-get install -y rumur"; exit 1; }

# generate, compile and run one verifier; an error, a deadlock, a failed
# liveness check or the time-out fails the target
$(addprefix model-,$(MODELS)): model-%: model/murphi/%.m | model-tool
	@mkdir -p $(MODEL_BUILD)
	@echo "model: $*: generating the verifier"
	rumur --quiet --pack-state off --threads $(or $(THREADS),4) --output $(MODEL_BUILD)/$*.c $<
	@echo "model: $*: compiling"
	cc -O2 -mcx16 -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	@echo "model: $*: checking, time-out $(MODEL_TIMEOUT) s, log in $(MODEL_BUILD)/$*.log"
	@start=$$(date +%s); \
	timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1; rc=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$rc -eq 124 ]; then \
	  echo "model: $*: FAILED, time-out after $(MODEL_TIMEOUT) s"; exit 1; \
	elif [ $$rc -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$*.log; then \
	  grep -A3 "error trace for" $(MODEL_BUILD)/$*.log; \
	  echo "model: $*: FAILED (exit $$rc), trace in $(MODEL_BUILD)/$*.log"; exit 1; \
	fi; \
	echo "model: $*: passed, $$(grep -o '[0-9]* states, [0-9]* rules fired' $(MODEL_BUILD)/$*.log), $$seconds s"
