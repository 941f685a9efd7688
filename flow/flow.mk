# Layout stages to legal placement, the slice abstract, pictures and the floorplan check.
# PNR is the layout command, which takes OpenROAD's command line.

ifndef PNR
$(error PNR is not set: include the tool settings ahead of flow/flow.mk)
endif

FLOW_COMMON := flow/open.tcl flow/platform.tcl
PICTURE_COMMAND ?= QT_QPA_PLATFORM=offscreen openroad -no_init -exit
PICTURE_WIDTH ?= 800

# One stage of one level: $(1) level, $(2) stage, $(3) what the stage starts from
define pnr_stage
build/$(1)/pnr/$(2).odb: flow/$(2).tcl $(3) $(FLOW_COMMON) $(wildcard flow/$(1)/*.tcl)
	@mkdir -p build/$(1)/pnr/logs
	LEVEL=$(1) PNR_DIR=build/$(1)/pnr NETLIST=build/$(1)/synth/$(1).v SDC=constraints/$(1).sdc \
	    $(PNR) -exit flow/$(2).tcl > build/$(1)/pnr/logs/$(2).log 2>&1 \
	    || { tail -20 build/$(1)/pnr/logs/$(2).log; exit 1; }
endef

define pnr_level
$(call pnr_stage,$(1),1_floorplan,build/$(1)/synth/$(1).v constraints/$(1).sdc $(2))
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

runs/pictures/$(1)_placed.png: build/$(1)/pnr/9_legalize.def flow/picture.tcl $(2)
	@mkdir -p runs/pictures
	DEF=$$< PICTURE=$$@ WIDTH=$(PICTURE_WIDTH) BLOCK_LEFS="$(2)" \
	    $(PICTURE_COMMAND) flow/picture.tcl > build/$(1)/pnr/logs/picture.log 2>&1

.PHONY: place-$(1) picture-$(1) floorplan-check-$(1)
place-$(1): build/$(1)/pnr/9_legalize.def

picture-$(1): runs/pictures/$(1)_placed.png

floorplan-check-$(1): build/$(1)/pnr/9_legalize.def
	python3 scripts/check_floorplan.py --level $(1) --def $$<
endef

SLICE_ABSTRACT := build/cre_slice/pnr/cre_slice.lef

$(eval $(call pnr_level,cre_slice,))
$(eval $(call pnr_level,cre_top,$(SLICE_ABSTRACT)))

# The top places the slice from the abstract of its placed layout
$(SLICE_ABSTRACT): build/cre_slice/pnr/9_legalize.odb flow/abstract.tcl $(FLOW_COMMON)
	LEVEL=cre_slice PNR_DIR=build/cre_slice/pnr $(PNR) -exit flow/abstract.tcl \
	    > build/cre_slice/pnr/logs/abstract.log 2>&1 \
	    || { tail -20 build/cre_slice/pnr/logs/abstract.log; exit 1; }

.PHONY: abstract-cre_slice
abstract-cre_slice: $(SLICE_ABSTRACT)
