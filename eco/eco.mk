# ECO revision at 1.15 GHz: a round on each level's routed database, its GDS
# and views. Include after flow/route.mk.

ECO_SCRIPTS := eco/eco.tcl $(FLOW_COMMON)
ECO_SLICE_VIEWS := build/cre_slice/eco/views
ECO_SLICE_BLOCK := $(ECO_SLICE_VIEWS)/cre_slice.lef $(foreach corner,ss tt ff,$(ECO_SLICE_VIEWS)/cre_slice_$(corner).lib)

# One level: $(1) level, $(2) views of its blocks, $(3) GDS of its blocks
define eco_level
build/$(1)/eco/$(1).inputs: build/$(1)/pnr/13_finish.odb build/$(1)/final/$(1).spef $(2) FORCE
	$$(call hash_inputs,$(ECO_SCRIPTS) eco/$(1).tcl flow/$(1)/settings.tcl constraints/$(1).sdc constraints/$(1)_eco.sdc \
	    build/$(1)/pnr/13_finish.odb build/$(1)/final/$(1).spef $(2),)

build/$(1)/eco/$(1).odb: build/$(1)/eco/$(1).inputs
	@mkdir -p build/$(1)/eco/logs
	LEVEL=$(1) PNR_DIR=build/$(1)/pnr BASE_DIR=build/$(1) ECO_DIR=build/$(1)/eco SDC=constraints/$(1)_eco.sdc \
	    $(PNR) -exit eco/eco.tcl > build/$(1)/eco/logs/eco.log 2>&1 \
	    || { tail -20 build/$(1)/eco/logs/eco.log; exit 1; }

build/$(1)/eco/$(1).def build/$(1)/eco/$(1).v build/$(1)/eco/$(1).spef build/$(1)/eco/$(1).lefs build/$(1)/eco/views/$(1).lef: \
    build/$(1)/eco/$(1).odb
	@test -f $$@

# Cells take their layout from the kit's GDS and the blocks' own, as in the base
build/$(1)/eco/$(1).gds: build/$(1)/eco/$(1).def build/$(1)/eco/$(1).lefs build/$(1)/pnr/layers.map $(3)
	$(KLAYOUT_STREAM) --layer-map-file=build/$(1)/pnr/layers.map --lefdef-no-implicit-lef \
	    --lefdef-lefs=$$$$(paste -sd, build/$(1)/eco/$(1).lefs) \
	    --lefdef-lef-layouts=$(call route_list,$(CELL_GDS) $(3)) \
	    --lefdef-macro-resolution-mode=2 $$< $$@.part > build/$(1)/eco/logs/gds.log 2>&1 \
	    || { tail -20 build/$(1)/eco/logs/gds.log; exit 1; }
	$(KLAYOUT_PYTHON) -c 'import re, sys, klayout.db as db; \
	    layout = db.Layout(); layout.read(sys.argv[1]); \
	    empty = [cell.name for cell in layout.each_cell() if cell.bbox().empty() and not re.fullmatch(sys.argv[2], cell.name)]; \
	    sys.exit("cells without layout: " + " ".join(empty[:20]) if empty else 0)' $$@.part '$(GDS_ALLOW_EMPTY)'
	mv $$@.part $$@

# Timing views from copies of both constraint files without the port drivers,
# which the timing model would count into every arc
build/$(1)/eco/views/%.sdc: constraints/%.sdc
	@mkdir -p $$(@D)
	sed '/^ *set_driving_cell/d' $$< > $$@
	@! grep -q set_driving_cell $$@

build/$(1)/eco/views/$(1)_%.lib: build/$(1)/eco/$(1).odb build/$(1)/eco/views/$(1).sdc build/$(1)/eco/views/$(1)_eco.sdc \
    eco/views.tcl eco/$(1).tcl $(FLOW_COMMON) $(2)
	LEVEL=$(1) PNR_DIR=build/$(1)/pnr BASE_DIR=build/$(1) ECO_DIR=build/$(1)/eco SDC=build/$(1)/eco/views/$(1)_eco.sdc CORNER=$$* VIEW=$$@ \
	    $(PNR) -exit eco/views.tcl > build/$(1)/eco/logs/views_$$*.log 2>&1 \
	    || { tail -20 build/$(1)/eco/logs/views_$$*.log; exit 1; }

.PHONY: eco-$(1) eco-views-$(1)
eco-views-$(1): build/$(1)/eco/views/$(1).lef $(foreach corner,ss tt ff,build/$(1)/eco/views/$(1)_$(corner).lib)

eco-$(1): build/$(1)/eco/$(1).gds build/$(1)/eco/$(1).v build/$(1)/eco/$(1).spef eco-views-$(1)
endef

$(eval $(call eco_level,cre_slice,,))
$(eval $(call eco_level,cre_top,$(ECO_SLICE_BLOCK),build/cre_slice/eco/cre_slice.gds))
