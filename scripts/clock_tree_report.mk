# Flat clock insertion delay and skew of the routed top with its slices

ifndef PNR
$(error PNR is not set: include the tool settings ahead of scripts/clock_tree_report.mk)
endif

CLOCK_TREE_DIR ?= build/checks/clock_tree
CLOCK_TREE_TOP_NETLIST ?= build/cre_top/final/cre_top.v
CLOCK_TREE_TOP_SPEF ?= build/cre_top/final/cre_top.spef
CLOCK_TREE_SLICE_NETLIST ?= build/cre_slice/final/cre_slice.v
CLOCK_TREE_SLICE_SPEF ?= build/cre_slice/final/cre_slice.spef
CLOCK_TREE_SDC ?= constraints/cre_top.sdc
CLOCK_TREE_MODULES ?= TOP_MODULE=cre_top SLICE_MODULE=cre_slice
CLOCK_TREE_INPUTS := $(CLOCK_TREE_TOP_NETLIST) $(CLOCK_TREE_TOP_SPEF) $(CLOCK_TREE_SLICE_NETLIST) $(CLOCK_TREE_SLICE_SPEF)

# $(1) top parasitics, $(2) slice parasitics, $(3) report
clock_tree_report = $(CLOCK_TREE_MODULES) TOP_NETLIST=$(CLOCK_TREE_TOP_NETLIST) TOP_SPEF=$(1) \
	SLICE_NETLIST=$(CLOCK_TREE_SLICE_NETLIST) SLICE_SPEF=$(2) SDC=$(CLOCK_TREE_SDC) REPORT=$(3) \
	$(PNR) -exit scripts/clock_tree_report.tcl

.PHONY: clock-tree-report clock-tree-corners clock-tree-report-fails
clock-tree-report: $(CLOCK_TREE_INPUTS) $(CLOCK_TREE_SDC) constraints/cre_top.sdc scripts/clock_tree_report.tcl
	@mkdir -p $(CLOCK_TREE_DIR)
	@$(call clock_tree_report,$(CLOCK_TREE_TOP_SPEF),$(CLOCK_TREE_SLICE_SPEF),$(CLOCK_TREE_DIR)/clock_tree.rpt) \
	    > $(CLOCK_TREE_DIR)/clock_tree.log 2>&1 || { grep '^FAIL' $(CLOCK_TREE_DIR)/clock_tree.log; tail -5 $(CLOCK_TREE_DIR)/clock_tree.log; exit 1; }
	@cat $(CLOCK_TREE_DIR)/clock_tree.rpt

# The same at TT and FF, for the integration notes; no limit applies there
clock-tree-corners: $(CLOCK_TREE_INPUTS) $(CLOCK_TREE_SDC) constraints/cre_top.sdc scripts/clock_tree_report.tcl
	@mkdir -p $(CLOCK_TREE_DIR)
	@for corner in tt ff; do \
	    CORNER=$$corner $(call clock_tree_report,$(CLOCK_TREE_TOP_SPEF),$(CLOCK_TREE_SLICE_SPEF),$(CLOCK_TREE_DIR)/clock_tree_$$corner.rpt) \
	        > $(CLOCK_TREE_DIR)/clock_tree_$$corner.log 2>&1 || { grep '^FAIL' $(CLOCK_TREE_DIR)/clock_tree_$$corner.log; exit 1; }; \
	    cat $(CLOCK_TREE_DIR)/clock_tree_$$corner.rpt; \
	done

# The report must fail on top wires of a thousand times their resistance, and
# on a missing slice parasitics file
clock-tree-report-fails: $(CLOCK_TREE_INPUTS) $(CLOCK_TREE_SDC) constraints/cre_top.sdc scripts/clock_tree_report.tcl
	@rm -rf $(CLOCK_TREE_DIR)/bad
	@mkdir -p $(CLOCK_TREE_DIR)/bad
	@sed 's/^\*R_UNIT 1 OHM$$/*R_UNIT 1 KOHM/' $(CLOCK_TREE_TOP_SPEF) > $(CLOCK_TREE_DIR)/bad/resistive.spef
	@grep -q '^\*R_UNIT 1 KOHM$$' $(CLOCK_TREE_DIR)/bad/resistive.spef
	@! $(call clock_tree_report,$(CLOCK_TREE_DIR)/bad/resistive.spef,$(CLOCK_TREE_SLICE_SPEF),$(CLOCK_TREE_DIR)/bad/resistive.rpt) \
	    > $(CLOCK_TREE_DIR)/bad/resistive.log 2>&1
	@grep -q '^FAIL insertion delay' $(CLOCK_TREE_DIR)/bad/resistive.log
	@! $(call clock_tree_report,$(CLOCK_TREE_TOP_SPEF),$(CLOCK_TREE_DIR)/bad/none.spef,$(CLOCK_TREE_DIR)/bad/missing.rpt) \
	    > $(CLOCK_TREE_DIR)/bad/missing.log 2>&1
	@grep -q '^FAIL missing $(CLOCK_TREE_DIR)/bad/none.spef' $(CLOCK_TREE_DIR)/bad/missing.log
	@echo "clock tree report failed on the resistive top wires and the missing file, as it must"
