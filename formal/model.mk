# Murphi model of the edge store

MODEL_DIR ?= /var/cache/trisoup/model/formal
MODEL_SOURCE := formal/edge_store.m
MODEL_THREADS ?= 4
MODEL_CFLAGS := -O2 -mcx16

# Each configuration is the model with some constants replaced
MODEL_CONFIG_data :=
MODEL_CONFIG_threshold := -e 's/BANKS : 3;/BANKS : 5;/' -e 's/BYTES : 2;/BYTES : 1;/' \
	-e 's/GATHERS : 1;/GATHERS : 0;/'

# Broken rules that the checker must reject
MODEL_BROKEN_no_bypass := -e 's/BYPASS : 1;/BYPASS : 0;/'
MODEL_BROKEN_no_delay := -e 's/DELAY_TAKEN : 1;/DELAY_TAKEN : 0;/'
MODEL_BROKEN_threshold_5 := $(MODEL_CONFIG_threshold) -e 's/THRESHOLD : 4;/THRESHOLD : 5;/'
MODEL_BROKEN_no_commit_in_g2 := $(MODEL_CONFIG_threshold) -e 's/COMMIT_IN_G2 : 1;/COMMIT_IN_G2 : 0;/'
MODEL_BROKEN_tight_wait := $(MODEL_CONFIG_threshold) \
	-e 's/allowed_stall := pending_count() - THRESHOLD;/allowed_stall := pending_count() - THRESHOLD - 1;/'
MODEL_BROKEN_no_merge_ahead := -e 's/MERGE_AHEAD : 1;/MERGE_AHEAD : 0;/'

MODEL_CONFIGS := data threshold
MODEL_BROKEN := no_bypass no_delay threshold_5 no_commit_in_g2 tight_wait no_merge_ahead

.PHONY: model model-broken
.SECONDARY:

model: $(MODEL_CONFIGS:%=$(MODEL_DIR)/%.pass)

model-broken: $(MODEL_BROKEN:%=$(MODEL_DIR)/%.fail)

$(MODEL_DIR)/%.bin: $(MODEL_SOURCE) formal/model.mk
	@mkdir -p $(MODEL_DIR)
	@echo "model: generating $*"
	sed -e "" $(MODEL_CONFIG_$*) $(MODEL_BROKEN_$*) $(MODEL_SOURCE) > $(MODEL_DIR)/$*.m
	rumur --threads $(MODEL_THREADS) --output $(MODEL_DIR)/$*.c $(MODEL_DIR)/$*.m
	$(CC) $(MODEL_CFLAGS) -o $@ $(MODEL_DIR)/$*.c -lpthread

$(MODEL_DIR)/%.pass: $(MODEL_DIR)/%.bin
	@echo "model: checking $*"
	$< > $(MODEL_DIR)/$*.log 2>&1 || { grep -A3 "Status" $(MODEL_DIR)/$*.log; \
		echo "model: $* FAILED, trace in $(MODEL_DIR)/$*.log"; exit 1; }
	@grep "states," $(MODEL_DIR)/$*.log
	@echo "model: $* passed"
	@touch $@

# A broken rule passes this target only when the checker finds the error
$(MODEL_DIR)/%.fail: $(MODEL_DIR)/%.bin
	@echo "model: checking broken rule $*"
	@if $< > $(MODEL_DIR)/$*.log 2>&1; then \
		echo "model: broken rule $* was NOT caught"; exit 1; fi
	@grep -m1 -A2 "error trace for the error" $(MODEL_DIR)/$*.log | tail -1
	@echo "model: broken rule $* caught, trace in $(MODEL_DIR)/$*.log"
	@touch $@

# Reference model self-test, and the committed cases against a fresh copy
.PHONY: model-cases
model-cases:
	python3 model/trisoup_model.py --self-test
	python3 tests/gen_cases.py --out $(MODEL_DIR)/cases
	diff -r -q -x README.rst tests/cases $(MODEL_DIR)/cases
	@echo "model: cases are up to date"
