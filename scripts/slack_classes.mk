# Late ends by class at SS, at each level and flat: make slack-classes with
# CLASSES_LAYOUT (folder of the revision under each level), CLASSES_SDC_<level>,
# CLASSES_VIEWS (the slice's views for the top) and CLASSES_LIMIT in ps

CLASSES_LAYOUT ?= eco
CLASSES_TAG ?= $(CLASSES_LAYOUT)
CLASSES_DIR = build/classes/$(CLASSES_TAG)
CLASSES_SDC_cre_slice ?= constraints/cre_slice_1200.sdc
CLASSES_SDC_cre_top ?= constraints/cre_top_1200.sdc
CLASSES_VIEWS ?= build/cre_slice/$(CLASSES_LAYOUT)/views
CLASSES_LIMIT ?= 0
CLASSES_TOP = TOP_NETLIST=build/cre_top/$(CLASSES_LAYOUT)/cre_top.v TOP_SPEF=build/cre_top/$(CLASSES_LAYOUT)/cre_top.spef
CLASSES_SLICE = SLICE_NETLIST=build/cre_slice/$(CLASSES_LAYOUT)/cre_slice.v SLICE_SPEF=build/cre_slice/$(CLASSES_LAYOUT)/cre_slice.spef

classes_run = @mkdir -p $(CLASSES_DIR) && SCOPE=$(1) LIMIT=$(CLASSES_LIMIT) SDC=$(2) $(3) REPORT=$(CLASSES_DIR)/$(1).rpt \
	$(PNR) -exit scripts/slack_classes.tcl > $(CLASSES_DIR)/$(1).log 2>&1 || { tail -20 $(CLASSES_DIR)/$(1).log; exit 1; }; \
	echo "== $(1)"; sed -n '2,/^$$/p' $(CLASSES_DIR)/$(1).rpt

.PHONY: slack-classes
slack-classes:
	$(call classes_run,cre_slice,$(CLASSES_SDC_cre_slice),$(CLASSES_SLICE))
	$(call classes_run,cre_top,$(CLASSES_SDC_cre_top),$(CLASSES_TOP) BLOCK_VIEW=$(CLASSES_VIEWS)/cre_slice_ss.lib)
	$(call classes_run,flat,$(CLASSES_SDC_cre_top),$(CLASSES_TOP) $(CLASSES_SLICE))
