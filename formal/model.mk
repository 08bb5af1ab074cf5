# ============================================================================
# model.mk
# Murphi protocol models
# ============================================================================

MODEL_DIR     := $(BUILD)/model
MODEL_CC      := cc -O2 -mcx16
MODEL_THREADS := 2
MODEL_TIMEOUT := 300
MODEL_CHECKER := rumur

.PHONY: model
.SECONDARY:
model: $(MODEL_DIR)/sgr_messages.pass $(MODEL_DIR)/sgr_messages_ring.fail $(MODEL_DIR)/sgr_tracker.pass

$(MODEL_DIR):
	mkdir -p $@

# Ring variant, senders free to interleave groups
$(MODEL_DIR)/sgr_messages_ring.m: formal/sgr_messages.m | $(MODEL_DIR)
	sed 's/^  RING_ORDER   : false;/  RING_ORDER   : true;/' $< > $@
	grep -q '^  RING_ORDER   : true;' $@

$(MODEL_DIR)/%.m: formal/%.m | $(MODEL_DIR)
	cp $< $@

# The models need the Murphi model checker rumur (the Debian package of that
# name), which the rest of the project does not.
$(MODEL_DIR)/%.c: $(MODEL_DIR)/%.m
	@command -v $(MODEL_CHECKER) > /dev/null || { echo "FAIL make model needs the model checker $(MODEL_CHECKER) (apt-get install rumur), which is not on the PATH"; exit 1; }
	$(MODEL_CHECKER) --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_DIR)/%.run: $(MODEL_DIR)/%.c
	$(MODEL_CC) -o $@ $< -lpthread

# Run to completion with no error
$(MODEL_DIR)/%.pass: $(MODEL_DIR)/%.run
	rm -f $@
	timeout $(MODEL_TIMEOUT) $(abspath $<) > $(MODEL_DIR)/$*.log 2>&1
	grep -q 'No error found' $(MODEL_DIR)/$*.log
	grep -E '^\s+[0-9]+ states, ' $(MODEL_DIR)/$*.log > $@

# The ring order must deadlock, and nothing else may fail first.
$(MODEL_DIR)/sgr_messages_ring.fail: $(MODEL_DIR)/sgr_messages_ring.run
	rm -f $@
	! timeout $(MODEL_TIMEOUT) $(abspath $<) > $(MODEL_DIR)/sgr_messages_ring.log 2>&1
	grep -A2 'The following is the error trace' $(MODEL_DIR)/sgr_messages_ring.log | grep -qx '\s*deadlock'
	grep -q '1 error(s) found' $(MODEL_DIR)/sgr_messages_ring.log
	grep -E '^\s+[0-9]+ states, ' $(MODEL_DIR)/sgr_messages_ring.log > $@
