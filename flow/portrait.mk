# Portrait outline: the same RTL, bench and synthesized netlists under the
# names cre_slice_portrait and cre_top_portrait, laid out in a 1:3 block with
# the slices in a column. Include after flow/route.mk.

PORTRAIT_SRC := build/portrait/src
PORTRAIT_DESIGNS := build/portrait/designs
PORTRAIT_RENAME := python3 scripts/portrait_netlist.py
SLICE_RENAME := --rename cre_slice=cre_slice_portrait
TOP_RENAME := --rename cre_top=cre_top_portrait

# RTL and benches with the portrait names, for the sign-off and our own checks
$(PORTRAIT_SRC)/rtl/cre_slice_portrait.sv: rtl/cre_slice.sv scripts/portrait_netlist.py
	@mkdir -p $(@D)
	$(PORTRAIT_RENAME) $< $@ $(SLICE_RENAME)

$(PORTRAIT_SRC)/rtl/cre_top_portrait.sv: rtl/cre_top.sv scripts/portrait_netlist.py
	@mkdir -p $(@D)
	$(PORTRAIT_RENAME) $< $@ $(TOP_RENAME) $(SLICE_RENAME) --instances 4

$(PORTRAIT_SRC)/tb/%_tb.sv: tb/%_tb.sv scripts/portrait_netlist.py
	@mkdir -p $(@D)
	$(PORTRAIT_RENAME) $< $@ $(TOP_RENAME) $(SLICE_RENAME) --declarations 0 --instances 1

PORTRAIT_SWAPS := rtl/cre_slice.sv=$(PORTRAIT_SRC)/rtl/cre_slice_portrait.sv \
    rtl/cre_top.sv=$(PORTRAIT_SRC)/rtl/cre_top_portrait.sv tb/cre_tb.sv=$(PORTRAIT_SRC)/tb/cre_tb.sv
PORTRAIT_SOURCES := $(foreach swap,$(PORTRAIT_SWAPS),$(lastword $(subst =, ,$(swap))))

$(PORTRAIT_DESIGNS)/cre_slice_portrait.json: designs/cre_slice.json scripts/portrait_design.py $(PORTRAIT_SOURCES)
	@mkdir -p $(@D)
	python3 scripts/portrait_design.py $< $@ --top cre_slice_portrait $(addprefix --swap ,$(PORTRAIT_SWAPS))

$(PORTRAIT_DESIGNS)/cre_top_portrait.json: design.json scripts/portrait_design.py $(PORTRAIT_SOURCES)
	@mkdir -p $(@D)
	python3 scripts/portrait_design.py $< $@ --top cre_top_portrait $(addprefix --swap ,$(PORTRAIT_SWAPS)) \
	    --rename cre_slice=cre_slice_portrait

$(PORTRAIT_DESIGNS)/cre_slice_portrait_eco.json: designs/cre_slice_eco.json scripts/portrait_design.py $(PORTRAIT_SOURCES)
	@mkdir -p $(@D)
	python3 scripts/portrait_design.py $< $@ --top cre_slice_portrait $(addprefix --swap ,$(PORTRAIT_SWAPS))

$(PORTRAIT_DESIGNS)/cre_top_portrait_eco.json: designs/cre_top_eco.json scripts/portrait_design.py $(PORTRAIT_SOURCES)
	@mkdir -p $(@D)
	python3 scripts/portrait_design.py $< $@ --top cre_top_portrait $(addprefix --swap ,$(PORTRAIT_SWAPS)) \
	    --rename cre_slice=cre_slice_portrait

.PHONY: portrait-sources
portrait-sources: $(foreach level,cre_slice_portrait cre_top_portrait,$(PORTRAIT_DESIGNS)/$(level).json $(PORTRAIT_DESIGNS)/$(level)_eco.json) \
    $(PORTRAIT_SRC)/tb/cre_scan_slice_tb.sv $(PORTRAIT_SRC)/tb/cre_scan_top_tb.sv

# Netlists: the frozen synthesized ones under the portrait names
build/cre_slice_portrait/synth/cre_slice_portrait.v: $(SLICE_NETLIST) scripts/portrait_netlist.py
	@mkdir -p $(@D)
	$(PORTRAIT_RENAME) $< $@ $(SLICE_RENAME)

build/cre_top_portrait/synth/cre_top_portrait.v: $(TOP_NETLIST) scripts/portrait_netlist.py
	@mkdir -p $(@D)
	$(PORTRAIT_RENAME) $< $@ $(TOP_RENAME) $(SLICE_RENAME) --instances 4

# Layout, with the landscape levels' constraints
LEVEL_SDC_cre_slice_portrait := constraints/cre_slice.sdc
LEVEL_SDC_cre_top_portrait := constraints/cre_top.sdc
LEVEL_LIMITS_cre_slice_portrait := signoff/cre_slice.limits.toml
LEVEL_LIMITS_cre_top_portrait := signoff/cre_top.limits.toml
LEVEL_SCRIPTS_cre_slice_portrait := flow/cre_slice/settings.tcl flow/cre_slice/outline.tcl flow/cre_slice/pdn.tcl

PORTRAIT_SLICE_VIEWS := build/cre_slice_portrait/views
PORTRAIT_SLICE_ABSTRACT := $(PORTRAIT_SLICE_VIEWS)/cre_slice_portrait.lef
PORTRAIT_SLICE_LIBERTY := $(foreach corner,ss tt ff,$(PORTRAIT_SLICE_VIEWS)/cre_slice_portrait_$(corner).lib)

$(eval $(call pnr_level,cre_slice_portrait,))
$(eval $(call route_level,cre_slice_portrait,))

# Abstract and timing views of a routed level, each corner in a session of
# its own: $(1) level, $(2) its constraints, $(3) what its views are timed with
define level_views
build/$(1)/views/$(1).lef: build/$(1)/pnr/13_finish.odb flow/abstract.tcl $(FLOW_COMMON)
	@mkdir -p $$(@D)
	LEVEL=$(1) PNR_DIR=build/$(1)/pnr ABSTRACT=$$@ $(PNR) -exit flow/abstract.tcl \
	    > build/$(1)/views/abstract.log 2>&1 \
	    || { tail -20 build/$(1)/views/abstract.log; exit 1; }

build/$(1)/views/$(1).sdc: $(2)
	@mkdir -p $$(@D)
	sed '/^ *set_driving_cell/d' $$< > $$@
	@! grep -q set_driving_cell $$@

build/$(1)/views/$(1)_%.lib: build/$(1)/pnr/13_finish.odb build/$(1)/views/$(1).sdc flow/views.tcl $(FLOW_COMMON) $(3)
	LEVEL=$(1) PNR_DIR=build/$(1)/pnr SDC=build/$(1)/views/$(1).sdc CORNER=$$* VIEW=$$@ \
	    $(PNR) -exit flow/views.tcl > build/$(1)/views/$$*.log 2>&1 \
	    || { tail -20 build/$(1)/views/$$*.log; exit 1; }

.PHONY: views-$(1)
views-$(1): build/$(1)/views/$(1).lef $(foreach corner,ss tt ff,build/$(1)/views/$(1)_$(corner).lib)
endef

$(eval $(call level_views,cre_slice_portrait,constraints/cre_slice.sdc,))

# The top, on the routed portrait slice's views
LEVEL_SCRIPTS_cre_top_portrait := flow/cre_top/settings.tcl flow/cre_top/pdn.tcl flow/cre_top/route.tcl \
    flow/cre_top/clock_start.tcl flow/cre_top/clock_finish.tcl

$(eval $(call pnr_level,cre_top_portrait,$(PORTRAIT_SLICE_ABSTRACT),$(PORTRAIT_SLICE_VIEWS)/cre_slice_portrait_ss.lib))
$(eval $(call route_level,cre_top_portrait,build/cre_slice_portrait/final/cre_slice_portrait.gds,$(PORTRAIT_SLICE_ABSTRACT)))
$(eval $(call level_views,cre_top_portrait,constraints/cre_top.sdc,$(PORTRAIT_SLICE_LIBERTY)))

# No view of the portrait outline may hold a cell under a landscape name
PORTRAIT_VIEWS := $(foreach level,cre_slice_portrait cre_top_portrait,\
    $(addprefix build/$(level)/final/$(level).,v def spef gds) build/$(level)/views/$(level).lef \
    $(foreach corner,ss tt ff,build/$(level)/views/$(level)_$(corner).lib)) \
    build/cre_slice_portrait/synth/cre_slice_portrait.v build/cre_top_portrait/synth/cre_top_portrait.v
VIEW_NAMES_CHECK := python3 scripts/check_view_names.py --name cre_slice --name cre_top

.PHONY: portrait-names portrait-names-fails
portrait-names: $(PORTRAIT_VIEWS)
	$(VIEW_NAMES_CHECK) $^

portrait-names-fails: tests/cases/portrait_view_landscape_cell.def
	@mkdir -p build/checks
	@! $(VIEW_NAMES_CHECK) $< > build/checks/portrait_names_bad.log 2>&1
	@grep '^FAIL names: 1 uses of cre_slice, cre_top, first: .*:9: cre_slice$$' build/checks/portrait_names_bad.log
	@echo "the name check failed on the landscape slice in a portrait view, as it must"

# The floorplan check must fail on a column with slice 2 moved 2 um north, 14 um from slice 1
.PHONY: floorplan-column-fails
floorplan-column-fails: build/cre_top_portrait/pnr/9_legalize.def
	@mkdir -p build/checks/column
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	    moved = re.sub(r"(- u_slice2 \S+ \+ \w+ \( \d+ )(\d+)", lambda m: m.group(1) + str(int(m.group(2)) + 2000), text, count=1); \
	    sys.exit("u_slice2 not found") if moved == text else open(sys.argv[2], "w").write(moved)' \
	    $< build/checks/column/9_legalize.def
	@! python3 scripts/check_floorplan.py --level cre_top_portrait --def build/checks/column/9_legalize.def \
	    --pnr-dir build/cre_top_portrait/pnr --limits signoff/cre_top.limits.toml > build/checks/column/floorplan.log 2>&1
	@grep '^FAIL macro orientation:.*a channel of 13\.994 um between partitions along y' build/checks/column/floorplan.log
	@echo "the floorplan check failed on the 14 um channel in the column, as it must"
