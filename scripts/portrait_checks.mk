# Our own checks of the portrait outline: the landscape block's targets run
# again on its layouts, under its module names

PORTRAIT_TOP := build/cre_top_portrait/final/cre_top_portrait
PORTRAIT_SLICE := build/cre_slice_portrait/final/cre_slice_portrait

.PHONY: portrait-checks flat-timing-portrait clock-tree-report-portrait clock-tree-corners-portrait
.PHONY: scan-shift-cre_slice_portrait scan-shift-cre_top_portrait vt-share-cre_slice_portrait vt-share-cre_top_portrait
.PHONY: idle-power-portrait

portrait-checks: flat-timing-portrait clock-tree-report-portrait scan-shift-cre_slice_portrait \
    scan-shift-cre_top_portrait vt-share-cre_slice_portrait vt-share-cre_top_portrait idle-power-portrait \
    floorplan-check-cre_slice_portrait floorplan-check-cre_top_portrait portrait-names

# Flat timing in both modes at every corner
PORTRAIT_FLAT := FLAT_ROUTED_DIR=build/flat/portrait FLAT_BLOCK_VIEWS=$(PORTRAIT_SLICE_VIEWS) \
	ROUTED_TOP_LAYOUT=$(PORTRAIT_TOP) ROUTED_SLICE_LAYOUT=$(PORTRAIT_SLICE) \
	FLAT_TOP_MODULE=cre_top_portrait FLAT_SLICE_MODULE=cre_slice_portrait

flat-timing-portrait:
	@$(MAKE) --no-print-directory flat-timing-routed $(PORTRAIT_FLAT)

# Clock insertion delay and skew, flat
PORTRAIT_CLOCK_TREE := CLOCK_TREE_DIR=build/checks/clock_tree_portrait \
	CLOCK_TREE_MODULES="TOP_MODULE=cre_top_portrait SLICE_MODULE=cre_slice_portrait" \
	CLOCK_TREE_TOP_NETLIST=$(PORTRAIT_TOP).v CLOCK_TREE_TOP_SPEF=$(PORTRAIT_TOP).spef \
	CLOCK_TREE_SLICE_NETLIST=$(PORTRAIT_SLICE).v CLOCK_TREE_SLICE_SPEF=$(PORTRAIT_SLICE).spef

clock-tree-report-portrait:
	@$(MAKE) --no-print-directory clock-tree-report $(PORTRAIT_CLOCK_TREE)

clock-tree-corners-portrait:
	@$(MAKE) --no-print-directory clock-tree-corners $(PORTRAIT_CLOCK_TREE)

# Scan shift through every chain of the routed netlists, with the benches under the portrait names
SCAN_NETLIST_cre_slice_portrait ?= $(PORTRAIT_SLICE).v
SCAN_NETLIST_cre_top_portrait ?= $(PORTRAIT_TOP).v
SCAN_NETLISTS_cre_slice_portrait := $(SCAN_NETLIST_cre_slice_portrait)
SCAN_NETLISTS_cre_top_portrait := $(SCAN_NETLIST_cre_top_portrait) $(SCAN_NETLIST_cre_slice_portrait)
SCAN_BENCH_cre_slice_portrait := cre_scan_slice_tb
SCAN_BENCH_cre_top_portrait := cre_scan_top_tb
SCAN_BENCH_FILE_cre_slice_portrait := $(PORTRAIT_SRC)/tb/cre_scan_slice_tb.sv
SCAN_BENCH_FILE_cre_top_portrait := $(PORTRAIT_SRC)/tb/cre_scan_top_tb.sv
$(foreach level,cre_slice_portrait cre_top_portrait,$(eval $(call scan_level,$(level))))

# SLVT share, flat and per level
VT_DEF_cre_slice_portrait ?= $(PORTRAIT_SLICE).def
VT_DEF_cre_top_portrait ?= $(PORTRAIT_TOP).def

vt-share-cre_slice_portrait: $(VT_DEF_cre_slice_portrait) scripts/vt_share.py
	@python3 scripts/vt_share.py --def $(VT_DEF_cre_slice_portrait) --limit $(VT_SLVT_LIMIT) $(if $(VT_SLVT_AIM),--aim $(VT_SLVT_AIM))

vt-share-cre_top_portrait: $(VT_DEF_cre_top_portrait) $(VT_DEF_cre_slice_portrait) scripts/vt_share.py
	@python3 scripts/vt_share.py --def $(VT_DEF_cre_top_portrait) --block cre_slice_portrait=$(VT_DEF_cre_slice_portrait) \
	    --limit $(VT_SLVT_LIMIT) $(if $(VT_SLVT_AIM),--aim $(VT_SLVT_AIM))

# Idle against full load on the portrait layouts
idle-power-portrait:
	@$(MAKE) --no-print-directory idle-power IDLE_POWER_DIR=build/idle_portrait \
	    IDLE_POWER_CONFIG_cre_slice=signoff/cre_slice_portrait.toml IDLE_POWER_CONFIG_cre_top=signoff/cre_top_portrait.toml

# The portrait outline's 1.15 GHz revision: the same checks on its rounds'
# layouts, with the 869 ps constraints wherever a check reads them
PORTRAIT_ECO_TOP := build/cre_top_portrait/eco/cre_top_portrait
PORTRAIT_ECO_SLICE := build/cre_slice_portrait/eco/cre_slice_portrait

.PHONY: portrait-eco-checks flat-timing-portrait-eco clock-tree-report-portrait-eco clock-tree-corners-portrait-eco
.PHONY: scan-shift-eco-cre_slice_portrait scan-shift-eco-cre_top_portrait idle-power-portrait-eco
.PHONY: vt-share-eco-cre_slice_portrait vt-share-eco-cre_top_portrait
.PHONY: eco-touched-cre_slice_portrait eco-touched-cre_top_portrait

portrait-eco-checks: flat-timing-portrait-eco clock-tree-report-portrait-eco scan-shift-eco-cre_slice_portrait \
    scan-shift-eco-cre_top_portrait vt-share-eco-cre_slice_portrait vt-share-eco-cre_top_portrait \
    idle-power-portrait-eco eco-touched-cre_slice_portrait eco-touched-cre_top_portrait

flat-timing-portrait-eco:
	@$(MAKE) --no-print-directory flat-timing-routed FLAT_ROUTED_DIR=build/flat/portrait_eco \
	    FLAT_BLOCK_VIEWS=$(PORTRAIT_ECO_SLICE_VIEWS) ROUTED_TOP_LAYOUT=$(PORTRAIT_ECO_TOP) ROUTED_SLICE_LAYOUT=$(PORTRAIT_ECO_SLICE) \
	    FLAT_TOP_MODULE=cre_top_portrait FLAT_SLICE_MODULE=cre_slice_portrait \
	    FLAT_SDC_cre_top=constraints/cre_top_eco.sdc FLAT_SDC_cre_slice=constraints/cre_slice_eco.sdc

PORTRAIT_ECO_CLOCK_TREE := CLOCK_TREE_DIR=build/checks/clock_tree_portrait_eco CLOCK_TREE_SDC=constraints/cre_top_eco.sdc \
	CLOCK_TREE_MODULES="TOP_MODULE=cre_top_portrait SLICE_MODULE=cre_slice_portrait" \
	CLOCK_TREE_TOP_NETLIST=$(PORTRAIT_ECO_TOP).v CLOCK_TREE_TOP_SPEF=$(PORTRAIT_ECO_TOP).spef \
	CLOCK_TREE_SLICE_NETLIST=$(PORTRAIT_ECO_SLICE).v CLOCK_TREE_SLICE_SPEF=$(PORTRAIT_ECO_SLICE).spef

clock-tree-report-portrait-eco:
	@$(MAKE) --no-print-directory clock-tree-report $(PORTRAIT_ECO_CLOCK_TREE)

clock-tree-corners-portrait-eco:
	@$(MAKE) --no-print-directory clock-tree-corners $(PORTRAIT_ECO_CLOCK_TREE)

PORTRAIT_ECO_SCAN := SCAN_DIR=$(CHECKS_DIR)/scan_portrait_eco \
	SCAN_NETLIST_cre_slice_portrait=$(PORTRAIT_ECO_SLICE).v SCAN_NETLIST_cre_top_portrait=$(PORTRAIT_ECO_TOP).v

scan-shift-eco-cre_slice_portrait scan-shift-eco-cre_top_portrait: scan-shift-eco-%:
	@$(MAKE) --no-print-directory scan-shift-$* $(PORTRAIT_ECO_SCAN)

PORTRAIT_ECO_VT := VT_SLVT_AIM= VT_DEF_cre_slice_portrait=$(PORTRAIT_ECO_SLICE).def VT_DEF_cre_top_portrait=$(PORTRAIT_ECO_TOP).def

vt-share-eco-cre_slice_portrait vt-share-eco-cre_top_portrait: vt-share-eco-%:
	@$(MAKE) --no-print-directory vt-share-$* $(PORTRAIT_ECO_VT)

idle-power-portrait-eco:
	@$(MAKE) --no-print-directory idle-power IDLE_POWER_DIR=build/idle_portrait_eco IDLE_POWER_PERIOD=0.869 \
	    IDLE_POWER_CONFIG_cre_slice=signoff/cre_slice_portrait_eco.toml IDLE_POWER_CONFIG_cre_top=signoff/cre_top_portrait_eco.toml

# Instances touched by the round, against the portrait's frozen base
$(foreach level,cre_slice_portrait cre_top_portrait,$(eval $(call eco_touched,$(level))))
