# protocol models, generated, compiled and run by the model checker

MODEL_DIR := $(BUILD)/protocol
MODEL_NAMES := mirror lookup loop
MODEL_PASSES := $(MODEL_NAMES:%=$(MODEL_DIR)/%.pass)

.PHONY: model
model: $(MODEL_PASSES)

# the checker comes from the system's packages and is installed on first use
RUMUR ?= rumur

$(MODEL_DIR)/.checker:
	@mkdir -p $(MODEL_DIR)
	command -v $(RUMUR) >/dev/null || { apt-get update && apt-get install -y rumur; }
	command -v $(RUMUR) >/dev/null
	touch $@

$(MODEL_NAMES:%=$(MODEL_DIR)/%.c): $(MODEL_DIR)/%.c: protocol/%.m $(MODEL_DIR)/.checker
	@mkdir -p $(MODEL_DIR)
	$(RUMUR) --threads 1 --deadlock-detection stuck --pack-state off --output $@ $<

$(MODEL_NAMES:%=$(MODEL_DIR)/%.run): $(MODEL_DIR)/%.run: $(MODEL_DIR)/%.c
	cc -O2 -mcx16 -pthread -o $@ $<

# a run over five minutes counts as a failure
$(MODEL_PASSES): $(MODEL_DIR)/%.pass: $(MODEL_DIR)/%.run
	@rm -f $@
	@if timeout 300 $< > $(MODEL_DIR)/$*.log 2>&1 && grep -q "No error found" $(MODEL_DIR)/$*.log; then \
		grep -E "states, .* rules fired" $(MODEL_DIR)/$*.log | sed 's/^[[:space:]]*/$*: /'; \
		touch $@; \
	else \
		tail -n 40 $(MODEL_DIR)/$*.log; \
		echo "$*: model check failed"; \
		exit 1; \
	fi
