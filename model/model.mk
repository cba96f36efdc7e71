# Model checking

MODEL_DIR := $(BUILD)/model
MODEL_NAMES := slot_protocol pipeline
MODEL_THREADS := 4
MODEL_SECONDS := 300

# Deadlock detection is off because a looped-back pass leaves the state as it
# was. The slot protocol model checks progress with a liveness property.
RUMUR_FLAGS := --threads $(MODEL_THREADS) --deadlock-detection off --colour off

.PHONY: model model-tools

model: $(MODEL_NAMES:%=$(MODEL_DIR)/%)
	@failed=0; \
	for name in $(MODEL_NAMES); do \
	    echo "model: checking $$name (limit $(MODEL_SECONDS) s)"; \
	    status=0; \
	    timeout $(MODEL_SECONDS) $(MODEL_DIR)/$$name > $(MODEL_DIR)/$$name.log 2>&1 || status=$$?; \
	    grep -E "states, .* rules fired" $(MODEL_DIR)/$$name.log | sed "s/^[[:space:]]*/model: $$name: /" || true; \
	    if [ $$status -eq 124 ]; then \
	        echo "model: $$name FAILED, ran past $(MODEL_SECONDS) s"; failed=1; \
	    elif [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_DIR)/$$name.log; then \
	        echo "model: $$name FAILED, see $(MODEL_DIR)/$$name.log"; \
	        grep -m1 -A2 "error trace for" $(MODEL_DIR)/$$name.log | tail -1 | sed "s/^[[:space:]]*/model: $$name: error: /" || true; \
	        failed=1; \
	    else \
	        echo "model: $$name passed"; \
	    fi; \
	done; \
	exit $$failed

# Install the checker when it is missing
model-tools:
	@command -v rumur > /dev/null || { apt-get update -q && apt-get install -y -q rumur; }

$(MODEL_NAMES:%=$(MODEL_DIR)/%.c): $(MODEL_DIR)/%.c: model/%.m | model-tools
	@mkdir -p $(MODEL_DIR)
	rumur $(RUMUR_FLAGS) --output $@ $<

$(MODEL_NAMES:%=$(MODEL_DIR)/%): $(MODEL_DIR)/%: $(MODEL_DIR)/%.c
	cc -O2 -mcx16 -pthread -o $@ $<
