# Layout stages to legal placement, the slice abstract, pictures and the floorplan check.
# PNR is the layout command, which takes OpenROAD's command line.

ifndef PNR
$(error PNR is not set: include the tool settings ahead of flow/flow.mk)
endif

FLOW_COMMON := flow/open.tcl flow/platform.tcl
PICTURE_COMMAND ?= QT_QPA_PLATFORM=offscreen openroad -no_init -exit
PICTURE_WIDTH ?= 800
PICTURE_BYTES ?= 300000

# The SRAM abstracts run their M4 supply bars to 24 nm from the signal pins
# on the macro's west edge, so every wire onto a pin breaks M4 spacing. The
# layout reads a copy with the bars' west ends cut back to the obstruction.
KIT_LEF_DIR := build/kit
MACRO_LEFS := $(KIT_LEF_DIR)/fakeregfile_128x64.lef $(KIT_LEF_DIR)/fakeram7_128x64.lef

$(KIT_LEF_DIR)/%.lef: $(FLOW_HOME)/platforms/asap7/lef/%.lef
	@mkdir -p $(@D)
	sed -E 's/RECT 0\.048 /RECT 0.100 /' $< > $@
	@grep -q 'RECT 0.100 ' $@

# A level's constraints, and the scripts of other levels that its own scripts
# source, where a derivative level takes them from the level it is derived from
level_sdc = $(or $(LEVEL_SDC_$(1)),constraints/$(1).sdc)
level_scripts = $(wildcard flow/$(1)/*.tcl) $(LEVEL_SCRIPTS_$(1))

# One stage of one level: $(1) level, $(2) stage, $(3) what the stage starts from.
# A stage runs again when the content of its inputs changes, not their dates.
define pnr_stage
build/$(1)/pnr/$(2).inputs: $(3) FORCE
	$$(call hash_inputs,flow/$(2).tcl $(3) $(FLOW_COMMON) $(call level_scripts,$(1)),)

build/$(1)/pnr/$(2).odb: build/$(1)/pnr/$(2).inputs
	@mkdir -p build/$(1)/pnr/logs
	LEVEL=$(1) PNR_DIR=build/$(1)/pnr NETLIST=build/$(1)/synth/$(1).v SDC=$(call level_sdc,$(1)) \
	    $(PNR) -exit flow/$(2).tcl > build/$(1)/pnr/logs/$(2).log 2>&1 \
	    || { tail -20 build/$(1)/pnr/logs/$(2).log; exit 1; }
endef

# One level: $(1) level, $(2) abstracts of its blocks, $(3) their timing views
define pnr_level
$(call pnr_stage,$(1),1_floorplan,build/$(1)/synth/$(1).v $(call level_sdc,$(1)) $(MACRO_LEFS) $(2) $(3))
$(call pnr_stage,$(1),2_macros,build/$(1)/pnr/1_floorplan.odb)
$(call pnr_stage,$(1),3_pins,build/$(1)/pnr/2_macros.odb)
$(call pnr_stage,$(1),4_pdn,build/$(1)/pnr/3_pins.odb)
$(call pnr_stage,$(1),5_scan_swap,build/$(1)/pnr/4_pdn.odb)
$(call pnr_stage,$(1),6_place_first,build/$(1)/pnr/5_scan_swap.odb)
$(call pnr_stage,$(1),7_scan_stitch,build/$(1)/pnr/6_place_first.odb)
$(call pnr_stage,$(1),8_place,build/$(1)/pnr/7_scan_stitch.odb)
$(call pnr_stage,$(1),9_legalize,build/$(1)/pnr/8_place.odb)

build/$(1)/pnr/9_legalize.def: build/$(1)/pnr/9_legalize.odb
	@test -f $$@

# Drawn three times as wide and scaled down, since cells narrower than a pixel are not drawn
runs/pictures/$(1)_placed.png: build/$(1)/pnr/9_legalize.def flow/picture.tcl flow/shrink_picture.py $(2)
	@mkdir -p runs/pictures
	DEF=$$< PICTURE=build/$(1)/pnr/placed_large.png WIDTH=$$$$(( 3 * $(PICTURE_WIDTH) )) BLOCK_LEFS="$(2)" \
	    $(PICTURE_COMMAND) flow/picture.tcl > build/$(1)/pnr/logs/picture.log 2>&1
	python3 flow/shrink_picture.py --width $(PICTURE_WIDTH) --max-bytes $(PICTURE_BYTES) \
	    build/$(1)/pnr/placed_large.png $$@

.PHONY: place-$(1) picture-$(1) floorplan-check-$(1)
place-$(1): build/$(1)/pnr/9_legalize.def

picture-$(1): runs/pictures/$(1)_placed.png

floorplan-check-$(1): build/$(1)/pnr/9_legalize.def
	python3 scripts/check_floorplan.py --level $(1) --def $$< $(if $(LEVEL_LIMITS_$(1)),--limits $(LEVEL_LIMITS_$(1)))
endef

SLICE_VIEWS := build/cre_slice/views
SLICE_ABSTRACT := $(SLICE_VIEWS)/cre_slice.lef
SLICE_LIBERTY := $(foreach corner,ss tt ff,$(SLICE_VIEWS)/cre_slice_$(corner).lib)

$(eval $(call pnr_level,cre_slice,))
$(eval $(call pnr_level,cre_top,$(SLICE_ABSTRACT),$(SLICE_VIEWS)/cre_slice_ss.lib))

# The top takes the slice's abstract and views from its routed layout
$(SLICE_ABSTRACT): build/cre_slice/pnr/13_finish.odb flow/abstract.tcl $(FLOW_COMMON)
	@mkdir -p $(@D)
	LEVEL=cre_slice PNR_DIR=build/cre_slice/pnr ABSTRACT=$@ $(PNR) -exit flow/abstract.tcl \
	    > $(SLICE_VIEWS)/abstract.log 2>&1 \
	    || { tail -20 $(SLICE_VIEWS)/abstract.log; exit 1; }

# The timing model counts a port's driving cell into every arc, so the views
# are written from a copy of the constraints without it
$(SLICE_VIEWS)/cre_slice.sdc: constraints/cre_slice.sdc
	@mkdir -p $(@D)
	sed '/^ *set_driving_cell/d' $< > $@
	@! grep -q set_driving_cell $@

$(SLICE_VIEWS)/cre_slice_%.lib: build/cre_slice/pnr/13_finish.odb $(SLICE_VIEWS)/cre_slice.sdc flow/views.tcl $(FLOW_COMMON)
	LEVEL=cre_slice PNR_DIR=build/cre_slice/pnr SDC=$(SLICE_VIEWS)/cre_slice.sdc CORNER=$* VIEW=$@ \
	    $(PNR) -exit flow/views.tcl > $(SLICE_VIEWS)/$*.log 2>&1 \
	    || { tail -20 $(SLICE_VIEWS)/$*.log; exit 1; }

.PHONY: abstract-cre_slice views-cre_slice
abstract-cre_slice: $(SLICE_ABSTRACT)

views-cre_slice: $(SLICE_ABSTRACT) $(SLICE_LIBERTY)

# Flat timing reads each level's placed netlist and estimated parasitics, the
# slice's once for each placement
FLAT_DIR := build/flat
FLAT_INPUTS := $(foreach level,cre_top cre_slice,$(addprefix $(FLAT_DIR)/$(level).,v spef figures))

$(FLAT_DIR)/%.v $(FLAT_DIR)/%.spef $(FLAT_DIR)/%.figures: build/%/pnr/9_legalize.odb flow/placed_netlist.tcl $(FLOW_COMMON)
	@mkdir -p $(FLAT_DIR)
	LEVEL=$* PNR_DIR=build/$*/pnr SDC=constraints/$*.sdc OUT_DIR=$(FLAT_DIR) \
	    $(PNR) -exit flow/placed_netlist.tcl > $(FLAT_DIR)/$*.log 2>&1 \
	    || { tail -20 $(FLAT_DIR)/$*.log; exit 1; }

$(FLAT_DIR)/flat_timing.rpt: $(FLAT_INPUTS) constraints/cre_top.sdc flow/flat_timing.tcl flow/platform.tcl
	TOP_NETLIST=$(FLAT_DIR)/cre_top.v TOP_SPEF=$(FLAT_DIR)/cre_top.spef TOP_FIGURES=$(FLAT_DIR)/cre_top.figures \
	    SLICE_NETLIST=$(FLAT_DIR)/cre_slice.v SLICE_SPEF=$(FLAT_DIR)/cre_slice.spef SLICE_FIGURES=$(FLAT_DIR)/cre_slice.figures \
	    SDC=constraints/cre_top.sdc REPORT=$@ $(PNR) -exit flow/flat_timing.tcl \
	    > $(FLAT_DIR)/flat_timing.log 2>&1 \
	    || { tail -20 $(FLAT_DIR)/flat_timing.log; exit 1; }

.PHONY: flat-timing
flat-timing: $(FLAT_DIR)/flat_timing.rpt
	@grep -E '^func +ss +[a-z_]+ +setup WNS' $(FLAT_DIR)/flat_timing.log

# The top's own abstract and views for the chip, from its routed layout and the slice's views
TOP_VIEWS := build/cre_top/views
TOP_LIBERTY := $(foreach corner,ss tt ff,$(TOP_VIEWS)/cre_top_$(corner).lib)

$(TOP_VIEWS)/cre_top.lef: build/cre_top/pnr/13_finish.odb flow/abstract.tcl $(FLOW_COMMON)
	@mkdir -p $(@D)
	LEVEL=cre_top PNR_DIR=build/cre_top/pnr ABSTRACT=$@ $(PNR) -exit flow/abstract.tcl \
	    > $(TOP_VIEWS)/abstract.log 2>&1 \
	    || { tail -20 $(TOP_VIEWS)/abstract.log; exit 1; }

$(TOP_VIEWS)/cre_top.sdc: constraints/cre_top.sdc
	@mkdir -p $(@D)
	sed '/^ *set_driving_cell/d' $< > $@
	@! grep -q set_driving_cell $@

$(TOP_VIEWS)/cre_top_%.lib: build/cre_top/pnr/13_finish.odb $(TOP_VIEWS)/cre_top.sdc flow/views.tcl $(FLOW_COMMON) $(SLICE_LIBERTY)
	LEVEL=cre_top PNR_DIR=build/cre_top/pnr SDC=$(TOP_VIEWS)/cre_top.sdc CORNER=$* VIEW=$@ \
	    $(PNR) -exit flow/views.tcl > $(TOP_VIEWS)/$*.log 2>&1 \
	    || { tail -20 $(TOP_VIEWS)/$*.log; exit 1; }

.PHONY: views-cre_top
views-cre_top: $(TOP_VIEWS)/cre_top.lef $(TOP_LIBERTY)
