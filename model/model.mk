# ============================================================================
# model.mk : model checking of the bonded-link ordering rules
# ============================================================================

MODEL_DIR     := build/model
MODEL_THREADS ?= 4
MODELS        := rx_link rx_tracker_pipe

RUMUR       ?= rumur
RUMUR_FLAGS := --deadlock-detection stuck --value-type int32_t --threads $(MODEL_THREADS)
MODEL_CC    ?= gcc
MODEL_CFLAGS := -O2 -mcx16

.PHONY: model
model: $(addprefix $(MODEL_DIR)/,$(addsuffix .log,$(MODELS)))

$(MODEL_DIR)/%.c: model/%.m
	mkdir -p $(MODEL_DIR)
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(MODEL_DIR)/%.bin: $(MODEL_DIR)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# The verifier exits non-zero on any error. Its log keeps the trace.
$(MODEL_DIR)/%.log: $(MODEL_DIR)/%.bin
	$< > $@.part 2>&1 || { tail -40 $@.part; exit 1; }
	mv $@.part $@
	grep -A3 '^Status' $@
