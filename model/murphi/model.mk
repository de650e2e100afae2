# Protocol models

MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_ROOT := $(abspath $(MODEL_DIR)/../..)
MODEL_BUILD ?= $(MODEL_ROOT)/build/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
MODEL_NAMES := rxq_messages rxq_queue_head

# MODEL_BREAK=N builds the broken variant N of every model instead
MODEL_BREAK ?= 0
MODEL_TAG := $(if $(filter 0,$(MODEL_BREAK)),,-break$(MODEL_BREAK))

.PHONY: model
model: $(foreach name,$(MODEL_NAMES),$(MODEL_BUILD)/$(name)$(MODEL_TAG).pass)

# Set the variant in a copy of the model
$(MODEL_BUILD)/%$(MODEL_TAG).m: $(MODEL_DIR)/%.m
	@mkdir -p $(@D)
	@echo "model: preparing $* (variant $(MODEL_BREAK))"
	sed 's/^  BREAK: 0;/  BREAK: $(MODEL_BREAK);/' $< > $@
	grep -q '^  BREAK: $(MODEL_BREAK);' $@

# Generate the verifier
$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	@echo "model: generating $*"
	rumur --quiet --threads $(MODEL_THREADS) --deadlock-detection stuck --pack-state off --output $@ $<

# Compile the verifier
$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	@echo "model: compiling $*"
	cc -O2 -mcx16 -o $@ $< -lpthread

# Run the verifier and demand a clean result
$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.verifier
	@echo "model: checking $* (limit $(MODEL_TIMEOUT) s)"
	@rm -f $@
	@start=$$(date +%s); \
	timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/$*.log 2>&1; \
	status=$$?; \
	elapsed=$$(( $$(date +%s) - start )); \
	grep -A2 '^State Space Explored' $(MODEL_BUILD)/$*.log | tail -1 | sed 's/^[[:space:]]*/model: $* /'; \
	if [ $$status -eq 124 ]; then echo "model: $* FAILED, time limit reached"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$*.log; then \
	  sed -n '/error trace for the error/{n;n;p;q;}' $(MODEL_BUILD)/$*.log | sed 's/^[[:space:]]*/model: /'; \
	  echo "model: $* FAILED, trace in $(MODEL_BUILD)/$*.log"; exit 1; \
	fi; \
	echo "model: $* passed in $$elapsed s"
	@touch $@

.SECONDARY: $(foreach name,$(MODEL_NAMES),$(foreach kind,m c verifier,$(MODEL_BUILD)/$(name)$(MODEL_TAG).$(kind)))
