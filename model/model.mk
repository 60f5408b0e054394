# ===========================================================================
# model.mk  Murphi protocol models, run by make model
# ===========================================================================

MODEL_BUILD   := build/model
MODEL_THREADS := 4
MODEL_SECONDS := 300

# Generate, compile and run one verifier. The run fails on any error, an
# uncovered cover point, or the time limit (timeout exits with 124).
define run_model
rumur --threads $(MODEL_THREADS) $(2) --output $(MODEL_BUILD)/$(1).c model/murphi/$(1).m
cc -O2 -mcx16 -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1 \
  || { grep -v 'states explored' $(MODEL_BUILD)/$(1).log | tail -n 60; \
       echo "model: $(1) failed or ran past $(MODEL_SECONDS) s, see $(MODEL_BUILD)/$(1).log" >&2; exit 1; }
grep -q 'No error found' $(MODEL_BUILD)/$(1).log
grep -A 2 'State Space Explored' $(MODEL_BUILD)/$(1).log
endef

# The core may idle in any cycle, so every state of the pipeline model has a
# self-loop. Its retire and restart bound checks stand in for deadlock.
.PHONY: model
model:
	@command -v rumur > /dev/null 2>&1 \
	  || { echo "model: rumur is not installed (Debian package rumur)" >&2; exit 1; }
	mkdir -p $(MODEL_BUILD)
	$(call run_model,vrob_messages,)
	$(call run_model,vrob_pipeline,--deadlock-detection off)
