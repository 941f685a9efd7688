# ECO revisions: the 1.15 GHz round on each level's routed base database, and
# the 1.20 GHz round on the 1.15 GHz revision's, so that the three revisions
# form one line. Each round writes its GDS and views. Include after flow/route.mk.

ECO_SCRIPTS := eco/eco.tcl tools/pnr_options.tcl $(FLOW_COMMON)
ECO_SLICE_VIEWS := build/cre_slice/eco/views
ECO_SLICE_BLOCK := $(ECO_SLICE_VIEWS)/cre_slice.lef $(foreach corner,ss tt ff,$(ECO_SLICE_VIEWS)/cre_slice_$(corner).lib)
ECO1200_SLICE_VIEWS := build/cre_slice/eco_1200/views
ECO1200_SLICE_BLOCK := $(ECO1200_SLICE_VIEWS)/cre_slice.lef $(foreach corner,ss tt ff,$(ECO1200_SLICE_VIEWS)/cre_slice_$(corner).lib)

# One round: $(1) level, $(2) folder of the round, $(3) routed database and
# $(4) parasitics it starts from, $(5) its constraints, $(6) its settings,
# $(7) views of its blocks, $(8) GDS of its blocks
define eco_round
build/$(1)/$(2)/$(1).inputs: $(3) $(4) $(7) FORCE
	$$(call hash_inputs,$(ECO_SCRIPTS) $(6) flow/$(1)/settings.tcl $(call level_sdc,$(1)) $(LEVEL_SCRIPTS_$(1)) $(5) $(3) $(4) $(7),)

build/$(1)/$(2)/$(1).odb: build/$(1)/$(2)/$(1).inputs
	@mkdir -p build/$(1)/$(2)/logs
	LEVEL=$(1) PNR_DIR=build/$(1)/pnr BASE_DIR=build/$(1) ECO_DIR=build/$(1)/$(2) SDC=$(5) \
	    START_ODB=$(3) START_SPEF=$(4) ECO_SETTINGS=$(6) \
	    $(PNR) -exit eco/eco.tcl > build/$(1)/$(2)/logs/eco.log 2>&1 \
	    || { tail -20 build/$(1)/$(2)/logs/eco.log; exit 1; }

build/$(1)/$(2)/$(1).def build/$(1)/$(2)/$(1).v build/$(1)/$(2)/$(1).spef build/$(1)/$(2)/$(1).lefs build/$(1)/$(2)/views/$(1).lef: \
    build/$(1)/$(2)/$(1).odb
	@test -f $$@

# Cells take their layout from the kit's GDS and the blocks' own, as in the base
build/$(1)/$(2)/$(1).gds: build/$(1)/$(2)/$(1).def build/$(1)/$(2)/$(1).lefs build/$(1)/pnr/layers.map $(8)
	$(KLAYOUT_STREAM) --layer-map-file=build/$(1)/pnr/layers.map --lefdef-no-implicit-lef \
	    --lefdef-lefs=$$$$(paste -sd, build/$(1)/$(2)/$(1).lefs) \
	    --lefdef-lef-layouts=$(call route_list,$(CELL_GDS) $(8)) \
	    --lefdef-macro-resolution-mode=2 $$< $$@.part > build/$(1)/$(2)/logs/gds.log 2>&1 \
	    || { tail -20 build/$(1)/$(2)/logs/gds.log; exit 1; }
	$(KLAYOUT_PYTHON) -c 'import re, sys, klayout.db as db; \
	    layout = db.Layout(); layout.read(sys.argv[1]); \
	    empty = [cell.name for cell in layout.each_cell() if cell.bbox().empty() and not re.fullmatch(sys.argv[2], cell.name)]; \
	    sys.exit("cells without layout: " + " ".join(empty[:20]) if empty else 0)' $$@.part '$(GDS_ALLOW_EMPTY)'
	mv $$@.part $$@

# Timing views from copies of both constraint files without the port drivers,
# which the timing model would count into every arc
build/$(1)/$(2)/views/%.sdc: constraints/%.sdc
	@mkdir -p $$(@D)
	sed '/^ *set_driving_cell/d' $$< > $$@
	@! grep -q set_driving_cell $$@

build/$(1)/$(2)/views/$(1)_%.lib: build/$(1)/$(2)/$(1).odb build/$(1)/$(2)/views/$(notdir $(call level_sdc,$(1))) \
    build/$(1)/$(2)/views/$(notdir $(5)) \
    eco/views.tcl tools/pnr_options.tcl $(6) $(FLOW_COMMON) $(7)
	LEVEL=$(1) PNR_DIR=build/$(1)/pnr BASE_DIR=build/$(1) ECO_DIR=build/$(1)/$(2) SDC=build/$(1)/$(2)/views/$(notdir $(5)) \
	    ECO_SETTINGS=$(6) CORNER=$$* VIEW=$$@ \
	    $(PNR) -exit eco/views.tcl > build/$(1)/$(2)/logs/views_$$*.log 2>&1 \
	    || { tail -20 build/$(1)/$(2)/logs/views_$$*.log; exit 1; }
endef

# The 1.15 GHz revision, from the base
$(eval $(call eco_round,cre_slice,eco,build/cre_slice/pnr/13_finish.odb,build/cre_slice/final/cre_slice.spef,constraints/cre_slice_eco.sdc,eco/cre_slice.tcl,,))
$(eval $(call eco_round,cre_top,eco,build/cre_top/pnr/13_finish.odb,build/cre_top/final/cre_top.spef,constraints/cre_top_eco.sdc,eco/cre_top.tcl,$(ECO_SLICE_BLOCK),build/cre_slice/eco/cre_slice.gds))

# The 1.20 GHz grade, from the 1.15 GHz revision
$(eval $(call eco_round,cre_slice,eco_1200,build/cre_slice/eco/cre_slice.odb,build/cre_slice/eco/cre_slice.spef,constraints/cre_slice_1200.sdc,eco/cre_slice_1200.tcl,,))
$(eval $(call eco_round,cre_top,eco_1200,build/cre_top/eco/cre_top.odb,build/cre_top/eco/cre_top.spef,constraints/cre_top_1200.sdc,eco/cre_top_1200.tcl,$(ECO1200_SLICE_BLOCK),build/cre_slice/eco_1200/cre_slice.gds))

# $(1) level, $(2) folder of the round, $(3) make name of the revision
define eco_targets
.PHONY: $(3)-$(1) $(3)-views-$(1)
$(3)-views-$(1): build/$(1)/$(2)/views/$(1).lef $(foreach corner,ss tt ff,build/$(1)/$(2)/views/$(1)_$(corner).lib)
$(3)-$(1): build/$(1)/$(2)/$(1).gds build/$(1)/$(2)/$(1).v build/$(1)/$(2)/$(1).spef $(3)-views-$(1)
endef

$(foreach level,cre_slice cre_top,$(eval $(call eco_targets,$(level),eco,eco)))
$(foreach level,cre_slice cre_top,$(eval $(call eco_targets,$(level),eco_1200,eco1200)))

# The portrait outline's 1.15 GHz revision, from its own frozen base
PORTRAIT_ECO_SLICE_VIEWS := build/cre_slice_portrait/eco/views
PORTRAIT_ECO_SLICE_BLOCK := $(PORTRAIT_ECO_SLICE_VIEWS)/cre_slice_portrait.lef \
    $(foreach corner,ss tt ff,$(PORTRAIT_ECO_SLICE_VIEWS)/cre_slice_portrait_$(corner).lib)
$(eval $(call eco_round,cre_slice_portrait,eco,build/cre_slice_portrait/pnr/13_finish.odb,build/cre_slice_portrait/final/cre_slice_portrait.spef,constraints/cre_slice_eco.sdc,eco/cre_slice_portrait.tcl,,))
$(eval $(call eco_round,cre_top_portrait,eco,build/cre_top_portrait/pnr/13_finish.odb,build/cre_top_portrait/final/cre_top_portrait.spef,constraints/cre_top_eco.sdc,eco/cre_top_portrait.tcl,$(PORTRAIT_ECO_SLICE_BLOCK),build/cre_slice_portrait/eco/cre_slice_portrait.gds))
$(foreach level,cre_slice_portrait cre_top_portrait,$(eval $(call eco_targets,$(level),eco,eco)))
