# Idle standard-cell power against full load

IDLE_POWER_DIR ?= build/idle
IDLE_POWER_LIMIT := 15
IDLE_POWER_PERIOD := 0.909
IDLE_POWER_SLICES := 4
IDLE_POWER_CONFIG_cre_slice ?= signoff/cre_slice.toml
IDLE_POWER_CONFIG_cre_top ?= signoff/cre_top.toml

.PHONY: idle-power idle-power-cre_slice idle-power-cre_top idle-power-fails

# $(1) level, $(2) activity: one power run on the final layout
# Sign-off's own exit status is left to the script, which reads whether the power check passed.
power_run = mkdir -p $(IDLE_POWER_DIR)/$(1) \
	&& { signoff run $(IDLE_POWER_CONFIG_$(1)) --only power -D activity=$(2) -j $(THREADS) \
	    --out $(IDLE_POWER_DIR)/$(1)/$(2) > $(IDLE_POWER_DIR)/$(1)/$(2).log 2>&1; \
	    tail -3 $(IDLE_POWER_DIR)/$(1)/$(2).log; }

idle-power: idle-power-cre_slice idle-power-cre_top

idle-power-cre_slice:
	@$(call power_run,cre_slice,workload)
	@$(call power_run,cre_slice,idle)
	@python3 scripts/idle_power.py --busy $(IDLE_POWER_DIR)/cre_slice/workload --idle $(IDLE_POWER_DIR)/cre_slice/idle \
	    --limit $(IDLE_POWER_LIMIT) --period $(IDLE_POWER_PERIOD)

# The top counts its slices as macros, so their own standard cells come from the slice's runs.
idle-power-cre_top: idle-power-cre_slice
	@$(call power_run,cre_top,workload)
	@$(call power_run,cre_top,idle)
	@python3 scripts/idle_power.py --busy $(IDLE_POWER_DIR)/cre_top/workload --idle $(IDLE_POWER_DIR)/cre_top/idle \
	    --block $(IDLE_POWER_DIR)/cre_slice/workload $(IDLE_POWER_DIR)/cre_slice/idle $(IDLE_POWER_SLICES) \
	    --limit $(IDLE_POWER_LIMIT) --period $(IDLE_POWER_PERIOD)

# Idle power too high, a missing figure, an empty window and runs at another
# period must each fail, and a good pair must pass
idle-power-fails: scripts/idle_power.py
	@mkdir -p $(IDLE_POWER_DIR)/bad
	@for case in high no_macro empty; do \
	    ! python3 scripts/idle_power.py --busy tests/cases/idle_power_busy.json \
	        --idle tests/cases/idle_power_idle_$$case.json --limit $(IDLE_POWER_LIMIT) \
	        > $(IDLE_POWER_DIR)/bad/$$case.log 2>&1 || exit 1; \
	done
	@grep '^FAIL idle standard-cell power is 17.08% of full load at SS, above the limit' $(IDLE_POWER_DIR)/bad/high.log
	@grep '^FAIL .*: no figure macro_power_mw' $(IDLE_POWER_DIR)/bad/no_macro.log
	@grep '^FAIL .*: the measured stretch is empty' $(IDLE_POWER_DIR)/bad/empty.log
	@! python3 scripts/idle_power.py --busy tests/cases/idle_power_busy.json \
	    --idle tests/cases/idle_power_idle_good.json --limit $(IDLE_POWER_LIMIT) --period 0.869 > $(IDLE_POWER_DIR)/bad/period.log 2>&1
	@grep '^FAIL .*: clk signed off at 0.909 ns, not 0.869 ns' $(IDLE_POWER_DIR)/bad/period.log
	@python3 scripts/idle_power.py --busy tests/cases/idle_power_busy.json \
	    --idle tests/cases/idle_power_idle_good.json --limit $(IDLE_POWER_LIMIT) --period 0.909 > $(IDLE_POWER_DIR)/bad/good.log
	@echo "idle power failed on the high idle share, the missing figure, the empty window and the other period, as it must"
