# Murphi models of the tag, credit, slot and peer stream protocol

BUILD := ../build/model
MODELS := messages pipeline exchange

RUMUR := rumur
RUMUR_FLAGS := --threads 4 --deadlock-detection stuck
CC := cc
CFLAGS := -O2 -mcx16 -pthread
TIME_LIMIT := 300

# Each rule below is switched off in one copy of its model, which must fail.
# Rules joined by + are switched off together in one copy.
messages_RULES := PEER_RELEASE_IN_ORDER PORTS_RESET_WITH_CORE \
                  ZERO_LENGTH_DONE_AT_DECODE PEER_MAP_AT_ALLOCATION \
                  COMPLETION_AFTER_REPORTS WAIT_FOR_REPORTS \
                  WRITES_BEHIND_MISS_DROPPED GRANTS_AFTER_RELEASE_SKEW \
                  PEER_RESTART_WAITS
pipeline_RULES := TAG_FREED_AFTER_READ COUNTER_UPDATED_AT_WRITE \
                  WRITES_BEHIND_MISS_DROPPED SPARE_RESET_AT_DROP \
                  SLOT_RETIRED_AFTER_LAST_WRITE
exchange_RULES := PUSH_CREDITS SEPARATE_RINGS SECOND_DESCRIPTOR

FAULTS := $(foreach m,$(MODELS),$(foreach r,$($(m)_RULES),$(m)-$(r)))

.PHONY: all check faults clean
.SECONDARY:

all: check faults

check: $(MODELS:%=$(BUILD)/%.pass)

faults: $(FAULTS:%=$(BUILD)/%.caught)

$(BUILD):
	mkdir -p $@

# Generate, compile and run

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $<

$(BUILD)/%.m: %.m | $(BUILD)
	cp $< $@

# The verifier exits non-zero on an error, and timeout gives 124.
$(BUILD)/%.pass: $(BUILD)/%.bin
	@echo "model $*"
	@status=0; /usr/bin/time -f "time %e s" -o $(BUILD)/$*.time \
	  timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1 || status=$$?; \
	grep -E "states, .* rules fired" $(BUILD)/$*.log || true; \
	cat $(BUILD)/$*.time; \
	if [ $$status -eq 124 ]; then echo "FAIL $*: ran past $(TIME_LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(BUILD)/$*.log; then \
	  grep -v Undefined $(BUILD)/$*.log | grep -E -A2 "error trace for|^Rule|^Startstate"; \
	  echo "FAIL $*"; exit 1; \
	fi
	@touch $@

# A copy of the model with one rule switched off must report an error.
define fault_copy
$(BUILD)/$(1)-$(2).m: $(1).m | $(BUILD)
	sed $(foreach r,$(subst +, ,$(2)),-e 's/^  $(r): true;/  $(r): false;/') $$< > $$@
	$(foreach r,$(subst +, ,$(2)),grep -q '^  $(r): false;' $$@ &&) true
endef
$(foreach m,$(MODELS),$(foreach r,$($(m)_RULES),$(eval $(call fault_copy,$(m),$(r)))))

$(BUILD)/%.caught: $(BUILD)/%.bin
	@status=0; timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then echo "FAIL $*: ran past $(TIME_LIMIT) s"; exit 1; fi; \
	if [ $$status -eq 0 ] || ! grep -q "error(s) found" $(BUILD)/$*.log; then \
	  echo "FAIL $*: no error without the rule"; exit 1; \
	fi; \
	echo "caught $*: $$(grep -A2 'error trace for' $(BUILD)/$*.log | tail -1 | sed 's/^[[:space:]]*//')"
	@touch $@

clean:
	rm -rf $(BUILD)
