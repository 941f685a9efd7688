# Two engines exchanging data through link models

ifndef CHECK_RTL_SIM
$(error CHECK_RTL_SIM is not set: include tools/checks_tools.mk ahead of scripts/exchange.mk)
endif

.PHONY: exchange exchange-plain exchange-parts exchange-restart exchange-reset exchange-local-b exchange-forward \
    exchange-between exchange-ready exchange-fails

EXCHANGE_DIR := build/exchange
EXCHANGE_SOURCES := macros/fakeram7_128x64.v macros/fakeregfile_128x64.v $(call design_files,design.json) \
    tb/cre_ref_pkg.sv tb/cre_tb_pkg.sv tb/cre_pair_pkg.sv tb/cre_ahb_master.sv tb/cre_pair_fabric.sv \
    tb/cre_pair_link.sv tb/cre_pair_checker.sv tb/cre_pair_tb.sv

# $(1) run folder, $(2) plusargs
exchange_run = rm -rf $(1) && mkdir -p $(1) \
	&& printf '%s\n' $(EXCHANGE_SOURCES) $(2) > $(1)/run.f \
	&& { $(call CHECK_RTL_SIM,cre_pair_tb,$(1)/run.f) > $(1)/sim.log 2>&1; status=$$?; \
	    grep -E '^(WATCHDOG|FIGURE|BENCH)' $(1)/sim.log; \
	    test $$status -eq 0 && grep -q '^BENCH PASS' $(1)/sim.log || { echo "see $(1)/sim.log"; false; }; }

# Each receiving part of 16 chunks queued ahead of its sending part
exchange: $(EXCHANGE_SOURCES)
	@$(call exchange_run,$(EXCHANGE_DIR)/split,+test=exchange_split)

# The whole exchange as one send of 64 chunks ahead of one receive on each engine
exchange-plain: $(EXCHANGE_SOURCES)
	@$(call exchange_run,$(EXCHANGE_DIR)/plain,+test=exchange_plain)

# Three send parts each ahead of its receive part, 21 and 18 chunks a part,
# with push credits forwarded up to 40 cycles late
exchange-parts: $(EXCHANGE_SOURCES)
	@$(call exchange_run,$(EXCHANGE_DIR)/parts,+test=exchange_parts +push_credit_latency=40)

# Two exchanges with a peer restart queued on both engines between them, over
# a slow link that holds up to 60 beats a direction
exchange-restart: $(EXCHANGE_SOURCES)
	@$(call exchange_run,$(EXCHANGE_DIR)/restart,+test=exchange_restart +link_stall=85 +push_credit_latency=30)

# A core reset of engine_x between two exchanges, and a peer restart on engine_y
exchange-reset: $(EXCHANGE_SOURCES)
	@$(call exchange_run,$(EXCHANGE_DIR)/reset,+test=exchange_reset)

# Reduces of two local operands pushed in parts of at most 16 chunks
exchange-local-b: $(EXCHANGE_SOURCES)
	@$(call exchange_run,$(EXCHANGE_DIR)/local_b,+test=exchange_local_b)

# A forwarding reduce and a send active together on engine_x, whose
# outgoing stream must keep their queue order
exchange-forward: $(EXCHANGE_SOURCES)
	@$(call exchange_run,$(EXCHANGE_DIR)/forward,+test=exchange_forward)

# Exchange steps of 20-chunk parts, each send next to its receive, with
# local copies and reduces between the steps
exchange-between: $(EXCHANGE_SOURCES)
	@$(call exchange_run,$(EXCHANGE_DIR)/between,+test=exchange_between)

# A core reset of engine_x with engine_y's peer restart rung in the first
# hclk cycle after engine_x's STATUS.core_ready reads 1
exchange-ready: $(EXCHANGE_SOURCES)
	@$(call exchange_run,$(EXCHANGE_DIR)/ready,+test=exchange_ready)

# One bit flipped in one read return of engine_x must fail the result check
exchange-fails: $(EXCHANGE_SOURCES)
	@mkdir -p $(EXCHANGE_DIR)
	@! ( $(call exchange_run,$(EXCHANGE_DIR)/bad,+test=exchange_split +corrupt) ) > $(EXCHANGE_DIR)/bad.log 2>&1
	@grep -m 1 '^ERROR cycle [0-9]*: engine_x result: push 5 (chunk 1 beat 1): word 0' $(EXCHANGE_DIR)/bad/sim.log
	@echo "exchange check failed on the flipped bit, as it must"
