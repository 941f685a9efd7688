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

# One level: $(1) level, $(2) GDS of its blocks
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

.PHONY: cts-$(1) route-$(1) final-$(1)
cts-$(1): build/$(1)/pnr/10_cts.odb

route-$(1): build/$(1)/pnr/12_detail_route.odb

final-$(1): build/$(1)/final/$(1).gds build/$(1)/final/$(1).v
endef

$(eval $(call route_level,cre_slice,))
$(eval $(call route_level,cre_top,build/cre_slice/final/cre_slice.gds))
