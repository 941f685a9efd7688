# Rate of a long local copy against the read latency, on the RTL

ifndef CHECK_RTL_SIM
$(error CHECK_RTL_SIM is not set: include tools/checks_tools.mk ahead of scripts/copy_rate.mk)
endif

.PHONY: copy-rate

COPY_RATE_DIR := build/copy_rate
COPY_RATE_SOURCES := macros/fakeram7_128x64.v macros/fakeregfile_128x64.v $(call design_files,design.json) \
    $(shell python3 -c 'import json; print(*json.load(open("design.json"))["bench"]["files"])')
COPY_RATE_LATENCIES := 10 30 50 70 90 98

# $(1) run name, $(2) plusargs
copy_rate_run = mkdir -p $(COPY_RATE_DIR)/$(1) \
	&& printf '%s\n' $(COPY_RATE_SOURCES) +test=copy_rate $(2) > $(COPY_RATE_DIR)/$(1)/run.f \
	&& { $(call CHECK_RTL_SIM,cre_tb,$(COPY_RATE_DIR)/$(1)/run.f) > $(COPY_RATE_DIR)/$(1)/sim.log 2>&1; status=$$?; \
	    figure=$$(sed -n 's/^FIGURE local_copy_middle_beats_per_1000_cycles //p' $(COPY_RATE_DIR)/$(1)/sim.log); \
	    test $$status -eq 0 && grep -q '^BENCH PASS' $(COPY_RATE_DIR)/$(1)/sim.log && test -n "$$figure" \
	        || { echo "see $(COPY_RATE_DIR)/$(1)/sim.log"; false; }; \
	    printf '%-28s %s\n' "$(1)" "0.$$(printf %03d $$figure)"; }

# Each latency fixed and spread from half of it, with request credits back
# after 8 cycles and after 1 to 8
copy-rate: $(COPY_RATE_SOURCES)
	@rm -rf $(COPY_RATE_DIR)
	@printf '%-28s %s\n' 'run' 'beats a cycle'
	@set -e; for latency in $(COPY_RATE_LATENCIES); do \
	    half=$$((latency / 2)); \
	    $(call copy_rate_run,fixed_$${latency}_credit_8,+read_latency_min=$$latency +read_latency_max=$$latency); \
	    $(call copy_rate_run,spread_$${latency}_credit_8,+read_latency_min=$$half +read_latency_max=$$latency); \
	    $(call copy_rate_run,fixed_$${latency}_credit_1_8,+read_latency_min=$$latency +read_latency_max=$$latency \
	        +credit_delay_min=1); \
	done
