# Our own checks of the ECO revisions: the base's targets run again on the
# rounds' layouts, with the 869 ps constraints wherever a check reads them

ECO_TOP := build/cre_top/eco/cre_top
ECO_SLICE := build/cre_slice/eco/cre_slice

.PHONY: eco-checks flat-timing-eco clock-tree-report-eco clock-tree-corners-eco
.PHONY: scan-shift-eco-cre_slice scan-shift-eco-cre_top vt-share-eco-cre_slice vt-share-eco-cre_top idle-power-eco

eco-checks: flat-timing-eco clock-tree-report-eco scan-shift-eco-cre_slice scan-shift-eco-cre_top \
    vt-share-eco-cre_slice vt-share-eco-cre_top idle-power-eco

# Flat timing in both modes at every corner
flat-timing-eco:
	@$(MAKE) --no-print-directory flat-timing-routed FLAT_ROUTED_DIR=build/flat/eco FLAT_LAYOUT=eco \
	    FLAT_SDC_cre_top=constraints/cre_top_eco.sdc FLAT_SDC_cre_slice=constraints/cre_slice_eco.sdc \
	    FLAT_BLOCK_VIEWS=$(ECO_SLICE_VIEWS)

# Clock insertion delay and skew, flat
ECO_CLOCK_TREE := CLOCK_TREE_DIR=build/checks/clock_tree_eco CLOCK_TREE_SDC=constraints/cre_top_eco.sdc \
	CLOCK_TREE_TOP_NETLIST=$(ECO_TOP).v CLOCK_TREE_TOP_SPEF=$(ECO_TOP).spef \
	CLOCK_TREE_SLICE_NETLIST=$(ECO_SLICE).v CLOCK_TREE_SLICE_SPEF=$(ECO_SLICE).spef

clock-tree-report-eco:
	@$(MAKE) --no-print-directory clock-tree-report $(ECO_CLOCK_TREE)

clock-tree-corners-eco:
	@$(MAKE) --no-print-directory clock-tree-corners $(ECO_CLOCK_TREE)

# Scan shift through every chain of the ECO netlists
ECO_SCAN := SCAN_DIR=$(CHECKS_DIR)/scan_eco SCAN_NETLIST_cre_slice=$(ECO_SLICE).v SCAN_NETLIST_cre_top=$(ECO_TOP).v

scan-shift-eco-cre_slice scan-shift-eco-cre_top: scan-shift-eco-%:
	@$(MAKE) --no-print-directory scan-shift-$* $(ECO_SCAN)

# SLVT share against the limit alone, flat and per level
ECO_VT := VT_SLVT_AIM= VT_DEF_cre_slice=$(ECO_SLICE).def VT_DEF_cre_top=$(ECO_TOP).def

vt-share-eco-cre_slice vt-share-eco-cre_top: vt-share-eco-%:
	@$(MAKE) --no-print-directory vt-share-$* $(ECO_VT)

# Idle against full load, both measured on the ECO layouts at 869 ps
idle-power-eco:
	@$(MAKE) --no-print-directory idle-power IDLE_POWER_DIR=build/idle_eco IDLE_POWER_PERIOD=0.869 \
	    IDLE_POWER_CONFIG_cre_slice=signoff/cre_slice_eco.toml IDLE_POWER_CONFIG_cre_top=signoff/cre_top_eco.toml

# The 1.20 GHz grade: the same checks on its rounds' layouts, with the 833 ps
# constraints wherever a check reads them
ECO1200_TOP := build/cre_top/eco_1200/cre_top
ECO1200_SLICE := build/cre_slice/eco_1200/cre_slice

.PHONY: eco1200-checks flat-timing-1200 clock-tree-report-1200 clock-tree-corners-1200
.PHONY: scan-shift-1200-cre_slice scan-shift-1200-cre_top vt-share-1200-cre_slice vt-share-1200-cre_top idle-power-1200

eco1200-checks: flat-timing-1200 clock-tree-report-1200 scan-shift-1200-cre_slice scan-shift-1200-cre_top \
    vt-share-1200-cre_slice vt-share-1200-cre_top idle-power-1200

flat-timing-1200:
	@$(MAKE) --no-print-directory flat-timing-routed FLAT_ROUTED_DIR=build/flat/eco_1200 FLAT_LAYOUT=eco_1200 \
	    FLAT_SDC_cre_top=constraints/cre_top_1200.sdc FLAT_SDC_cre_slice=constraints/cre_slice_1200.sdc \
	    FLAT_BLOCK_VIEWS=$(ECO1200_SLICE_VIEWS)

ECO1200_CLOCK_TREE := CLOCK_TREE_DIR=build/checks/clock_tree_1200 CLOCK_TREE_SDC=constraints/cre_top_1200.sdc \
	CLOCK_TREE_TOP_NETLIST=$(ECO1200_TOP).v CLOCK_TREE_TOP_SPEF=$(ECO1200_TOP).spef \
	CLOCK_TREE_SLICE_NETLIST=$(ECO1200_SLICE).v CLOCK_TREE_SLICE_SPEF=$(ECO1200_SLICE).spef

clock-tree-report-1200:
	@$(MAKE) --no-print-directory clock-tree-report $(ECO1200_CLOCK_TREE)

clock-tree-corners-1200:
	@$(MAKE) --no-print-directory clock-tree-corners $(ECO1200_CLOCK_TREE)

ECO1200_SCAN := SCAN_DIR=$(CHECKS_DIR)/scan_1200 SCAN_NETLIST_cre_slice=$(ECO1200_SLICE).v SCAN_NETLIST_cre_top=$(ECO1200_TOP).v

scan-shift-1200-cre_slice scan-shift-1200-cre_top: scan-shift-1200-%:
	@$(MAKE) --no-print-directory scan-shift-$* $(ECO1200_SCAN)

ECO1200_VT := VT_SLVT_AIM= VT_DEF_cre_slice=$(ECO1200_SLICE).def VT_DEF_cre_top=$(ECO1200_TOP).def

vt-share-1200-cre_slice vt-share-1200-cre_top: vt-share-1200-%:
	@$(MAKE) --no-print-directory vt-share-$* $(ECO1200_VT)

# Idle against full load, both measured on the grade's layouts at 833 ps
idle-power-1200:
	@$(MAKE) --no-print-directory idle-power IDLE_POWER_DIR=build/idle_1200 IDLE_POWER_PERIOD=0.833 \
	    IDLE_POWER_CONFIG_cre_slice=signoff/cre_slice_1200.toml IDLE_POWER_CONFIG_cre_top=signoff/cre_top_1200.toml

# Pictures of the grade's rounds: the cells that each round touched, in red
define eco1200_picture
.PHONY: picture-1200-$(1)
picture-1200-$(1): build/$(1)/eco/$(1).def build/$(1)/eco_1200/$(1).def build/$(1)/eco_1200/$(1).lefs scripts/eco_picture.py
	@mkdir -p runs/pictures
	@PYTHONPATH=scripts $(KLAYOUT_PYTHON) scripts/eco_picture.py --start build/$(1)/eco/$(1).def \
	    --eco build/$(1)/eco_1200/$(1).def --lefs build/$(1)/eco_1200/$(1).lefs --out runs/pictures/$(1)_eco_1200.png
endef
$(foreach level,cre_slice cre_top,$(eval $(call eco1200_picture,$(level))))
