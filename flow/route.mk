# Clock tree, routing, the routed views and the GDS of each level.
# Include after flow/flow.mk, whose pnr_stage runs each stage with $(PNR).

KLAYOUT_STREAM ?= strm2gds
KLAYOUT_PYTHON ?= python3
KIT_DIR ?= $(FLOW_HOME)/platforms/asap7
KIT_TECH ?= $(KIT_DIR)/KLayout/asap7.lyt
CELL_GDS ?= $(foreach vt,R L SL,$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# The fake SRAMs have an abstract and no layout
GDS_ALLOW_EMPTY ?= fake.*

route_comma := ,
route_empty :=
route_space := $(route_empty) $(route_empty)
route_list = $(subst $(route_space),$(route_comma),$(strip $(1)))

# Wires compress less than cells, so a routed picture may take more bytes
ROUTED_PICTURE_BYTES ?= 600000

# One level: $(1) level, $(2) GDS of its blocks, $(3) their abstracts
define route_level
$(call pnr_stage,$(1),10_cts,build/$(1)/pnr/9_legalize.odb)
$(call pnr_stage,$(1),11_global_route,build/$(1)/pnr/10_cts.odb)
$(call pnr_stage,$(1),12_detail_route,build/$(1)/pnr/11_global_route.odb)
$(call pnr_stage,$(1),13_finish,build/$(1)/pnr/12_detail_route.odb)

build/$(1)/final/$(1).odb build/$(1)/final/$(1).def build/$(1)/final/$(1).v build/$(1)/final/$(1).lefs build/$(1)/final/$(1).spef: build/$(1)/pnr/13_finish.odb
	@test -f $$@

# The DEF's cells take their layout from the kit's GDS and the blocks' own.
# Every cell that comes out empty, but for the allowed ones, stops the merge.
build/$(1)/final/$(1).gds: build/$(1)/final/$(1).def build/$(1)/final/$(1).lefs build/$(1)/pnr/layers.map $(2)
	$(KLAYOUT_STREAM) --layer-map-file=build/$(1)/pnr/layers.map --lefdef-no-implicit-lef \
	    --lefdef-lefs=$$$$(paste -sd, build/$(1)/final/$(1).lefs) \
	    --lefdef-lef-layouts=$(call route_list,$(CELL_GDS) $(2)) \
	    --lefdef-macro-resolution-mode=2 $$< $$@.part > build/$(1)/pnr/logs/gds.log 2>&1 \
	    || { tail -20 build/$(1)/pnr/logs/gds.log; exit 1; }
	$(KLAYOUT_PYTHON) -c 'import re, sys, klayout.db as db; \
	    layout = db.Layout(); layout.read(sys.argv[1]); \
	    empty = [cell.name for cell in layout.each_cell() if cell.bbox().empty() and not re.fullmatch(sys.argv[2], cell.name)]; \
	    sys.exit("cells without layout: " + " ".join(empty[:20]) if empty else 0)' $$@.part '$(GDS_ALLOW_EMPTY)'
	mv $$@.part $$@

# KLayout's own names for the DEF's layers, from the kit's technology file
build/$(1)/pnr/layers.map: $(KIT_TECH)
	@mkdir -p $$(@D)
	$(KLAYOUT_PYTHON) -c 'import re, sys; \
	    text = open(sys.argv[1]).read(); \
	    found = re.search(r"<lefdef>.*?<layer-map>layer_map\((.*?)\)</layer-map>", text, re.S); \
	    found or sys.exit("no DEF layer map in " + sys.argv[1]); \
	    print("\n".join(entry.strip(chr(39)) for entry in found.group(1).split(";")))' $$< > $$@

# Routed picture, drawn large and scaled down like the placed one
runs/pictures/$(1)_routed.png: build/$(1)/final/$(1).def flow/picture.tcl flow/shrink_picture.py $(3)
	@mkdir -p runs/pictures
	DEF=$$< PICTURE=build/$(1)/final/routed_large.png WIDTH=$$$$(( 3 * $(PICTURE_WIDTH) )) BLOCK_LEFS="$(3)" \
	    $(PICTURE_COMMAND) flow/picture.tcl > build/$(1)/pnr/logs/picture_routed.log 2>&1
	python3 flow/shrink_picture.py --width $(PICTURE_WIDTH) --max-bytes $(ROUTED_PICTURE_BYTES) \
	    build/$(1)/final/routed_large.png $$@

# Congestion map: the global route's guides against the routing tracks, macros' obstructions taken out
build/$(1)/pnr/guides.txt: build/$(1)/pnr/11_global_route.odb flow/guides.tcl $(FLOW_COMMON)
	LEVEL=$(1) PNR_DIR=build/$(1)/pnr GUIDES=$$@ $(PNR) -exit flow/guides.tcl > build/$(1)/pnr/logs/guides.log 2>&1 \
	    || { tail -20 build/$(1)/pnr/logs/guides.log; exit 1; }

runs/pictures/$(1)_congestion.png: build/$(1)/pnr/guides.txt build/$(1)/final/$(1).def scripts/congestion_map.py $(MACRO_LEFS) $(3)
	@mkdir -p runs/pictures
	python3 scripts/congestion_map.py --guides $$< --def build/$(1)/final/$(1).def --lef $(MACRO_LEFS) $(3) \
	    --top-layer $(or $(ROUTING_TOP_$(1)),M7) --out $$@

.PHONY: cts-$(1) route-$(1) final-$(1) picture-routed-$(1) congestion-map-$(1)
picture-routed-$(1): runs/pictures/$(1)_routed.png

congestion-map-$(1): runs/pictures/$(1)_congestion.png

cts-$(1): build/$(1)/pnr/10_cts.odb

route-$(1): build/$(1)/pnr/12_detail_route.odb

final-$(1): build/$(1)/final/$(1).gds build/$(1)/final/$(1).v
endef

ROUTING_TOP_cre_slice := M6
ROUTING_TOP_cre_slice_portrait := M6

$(eval $(call route_level,cre_slice,))
$(eval $(call route_level,cre_top,build/cre_slice/final/cre_slice.gds,$(SLICE_ABSTRACT)))

# Flat timing of the routed levels with their extracted parasitics, one mode
# and corner a session, as the sign-off times them. Each level is also timed
# alone, the top with the slice's view of the corner. The layouts, constraints
# and views can be set on make's command line, which times the ECO revision.
FLAT_ROUTED_DIR := build/flat/routed
FLAT_LAYOUT := final
FLAT_SDC_cre_top := constraints/cre_top.sdc
FLAT_SDC_cre_slice := constraints/cre_slice.sdc
FLAT_BLOCK_VIEWS := $(SLICE_VIEWS)
FLAT_TOP_MODULE := cre_top
FLAT_SLICE_MODULE := cre_slice
FLAT_MODES := func shift
FLAT_CORNERS := ss tt ff
ROUTED_TOP_LAYOUT := build/cre_top/$(FLAT_LAYOUT)/cre_top
ROUTED_SLICE_LAYOUT := build/cre_slice/$(FLAT_LAYOUT)/cre_slice
ROUTED_TOP := TOP_NETLIST=$(ROUTED_TOP_LAYOUT).v TOP_SPEF=$(ROUTED_TOP_LAYOUT).spef
ROUTED_SLICE := SLICE_NETLIST=$(ROUTED_SLICE_LAYOUT).v SLICE_SPEF=$(ROUTED_SLICE_LAYOUT).spef
FLAT_TIMING_SCRIPTS := flow/flat_timing.tcl flow/platform.tcl

# $(1) scope, $(2) mode, $(3) corner, $(4) settings of the scope
flat_routed_run = SCOPE=$(1) SIGNOFF_MODE=$(2) CORNER=$(3) CHECKS="max min" PROPAGATED=1 $(4) \
	TOP_MODULE=$(FLAT_TOP_MODULE) SLICE_MODULE=$(FLAT_SLICE_MODULE) \
	REPORT=$(FLAT_ROUTED_DIR)/$(1)_$(2)_$(3).rpt $(PNR) -exit flow/flat_timing.tcl \
	> $(FLAT_ROUTED_DIR)/$(1)_$(2)_$(3).log 2>&1 || { tail -20 $(FLAT_ROUTED_DIR)/$(1)_$(2)_$(3).log; exit 1; }

# $(1) mode, $(2) corner
define flat_routed
$(FLAT_ROUTED_DIR)/cre_slice_$(1)_$(2).figures: $(ROUTED_SLICE_LAYOUT).v $(ROUTED_SLICE_LAYOUT).spef \
    $(FLAT_SDC_cre_slice) constraints/cre_slice.sdc $(FLAT_TIMING_SCRIPTS)
	@mkdir -p $$(@D)
	$$(call flat_routed_run,cre_slice,$(1),$(2),$(ROUTED_SLICE) SDC=$(FLAT_SDC_cre_slice) FIGURES=$$@)

$(FLAT_ROUTED_DIR)/cre_top_$(1)_$(2).figures: $(ROUTED_TOP_LAYOUT).v $(ROUTED_TOP_LAYOUT).spef \
    $(FLAT_BLOCK_VIEWS)/$(FLAT_SLICE_MODULE)_$(2).lib $(FLAT_SDC_cre_top) constraints/cre_top.sdc $(FLAT_TIMING_SCRIPTS)
	@mkdir -p $$(@D)
	$$(call flat_routed_run,cre_top,$(1),$(2),$(ROUTED_TOP) BLOCK_VIEW=$(FLAT_BLOCK_VIEWS)/$(FLAT_SLICE_MODULE)_$(2).lib SDC=$(FLAT_SDC_cre_top) FIGURES=$$@)

$(FLAT_ROUTED_DIR)/flat_$(1)_$(2).rpt: $(FLAT_ROUTED_DIR)/cre_top_$(1)_$(2).figures $(FLAT_ROUTED_DIR)/cre_slice_$(1)_$(2).figures \
    $(ROUTED_TOP_LAYOUT).v $(ROUTED_TOP_LAYOUT).spef $(ROUTED_SLICE_LAYOUT).v $(ROUTED_SLICE_LAYOUT).spef \
    $(FLAT_SDC_cre_top) constraints/cre_top.sdc $(FLAT_TIMING_SCRIPTS)
	$$(call flat_routed_run,flat,$(1),$(2),$(ROUTED_TOP) $(ROUTED_SLICE) SDC=$(FLAT_SDC_cre_top) \
	    TOP_FIGURES=$(FLAT_ROUTED_DIR)/cre_top_$(1)_$(2).figures SLICE_FIGURES=$(FLAT_ROUTED_DIR)/cre_slice_$(1)_$(2).figures)
endef

$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_routed,$(mode),$(corner)))))

FLAT_ROUTED_REPORTS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_ROUTED_DIR)/flat_$(mode)_$(corner).rpt))

$(FLAT_ROUTED_DIR)/summary.txt: $(FLAT_ROUTED_REPORTS)
	grep -h -E '^(func|shift) +[a-z]+ +[a-z_]+ +(setup|hold) +WNS' $(FLAT_ROUTED_REPORTS:.rpt=.log) > $@.part
	test $$(grep -c . $@.part) -eq $$(( 18 * $(words $(FLAT_ROUTED_REPORTS)) ))
	mv $@.part $@

# Every scope must meet setup and hold in every mode and corner
flat_slack_check = awk '$$6 + 0 < 0 { print "FAIL " $$0; failed = 1 } \
	END { if (!failed) print "PASS no negative slack in " NR " figures"; exit failed }' $(1)

.PHONY: flat-timing-routed flat-timing-fails
flat-timing-routed: $(FLAT_ROUTED_DIR)/summary.txt
	@cat $<
	@$(call flat_slack_check,$<)

# A summary with one negative hold figure must fail
flat-timing-fails: tests/cases/flat_timing_hold_missed.txt
	@mkdir -p build/checks
	@! $(call flat_slack_check,$<) > build/checks/flat_timing_bad.log 2>&1
	@grep '^FAIL func  ff flat           hold  WNS    -2.41 ps' build/checks/flat_timing_bad.log
	@echo "flat timing failed on the missed hold, as it must"
