# Build of the collective copy and reduction engine

SHELL := /bin/bash

THREADS ?= 4

.DELETE_ON_ERROR:
.PHONY: all synth-slice synth-top equiv-slice place-slice place-top model bench signoff ci FORCE

all: synth-slice synth-top

# RTL of each level, as the design files list it
# Synthesis reads the cell-level clock gate and the equivalence reference the behavioural one, so the check covers the swap.
design_files = $(shell python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["files"])' $(1))
SLICE_REF_RTL := $(call design_files,designs/cre_slice.json)
SLICE_RTL := $(patsubst rtl/cre_clock_gate.sv,rtl/syn/cre_clock_gate.sv,$(SLICE_REF_RTL))
TOP_RTL := $(patsubst rtl/cre_clock_gate.sv,rtl/syn/cre_clock_gate.sv,$(call design_files,design.json))

# Stage outputs
SLICE_NETLIST := build/cre_slice/synth/cre_slice.v
TOP_NETLIST := build/cre_top/synth/cre_top.v
SYNTH_NETLISTS := $(SLICE_NETLIST) $(TOP_NETLIST)
EQUIV_PASSES := build/cre_slice/equiv/pass

# A stamp of the inputs' hashes whose date moves only when one of them changes, so stages follow content and not dates
define hash_inputs
	@mkdir -p $(@D)
	@{ sha256sum $(1) && echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

include tools/tools.mk
include tools/checks_tools.mk
include flow/flow.mk
include flow/route.mk
include flow/portrait.mk
include eco/eco.mk
include scripts/checks.mk
include scripts/clock_tree_report.mk
include scripts/idle_power.mk
include scripts/eco_checks.mk
include scripts/exchange.mk
include scripts/copy_rate.mk
include scripts/slack_classes.mk
include scripts/portrait_checks.mk

# Synthesis
synth-slice: $(SLICE_NETLIST)
synth-top: $(TOP_NETLIST)

$(SLICE_NETLIST) $(SLICE_NETLIST:.v=.inputs): SYNTH_SOURCES = $(SLICE_RTL)
$(SLICE_NETLIST) $(SLICE_NETLIST:.v=.inputs): SYNTH_SDC = constraints/cre_slice.sdc
$(SLICE_NETLIST) $(SLICE_NETLIST:.v=.inputs): SYNTH_BLACKBOXES =

# The slice is a hardened block at the top, so only its ports are read there.
$(TOP_NETLIST) $(TOP_NETLIST:.v=.inputs): SYNTH_SOURCES = $(TOP_RTL)
$(TOP_NETLIST) $(TOP_NETLIST:.v=.inputs): SYNTH_SDC = constraints/cre_top.sdc
$(TOP_NETLIST) $(TOP_NETLIST:.v=.inputs): SYNTH_BLACKBOXES = cre_slice

# Equivalence
equiv-slice: build/cre_slice/equiv/pass

build/cre_slice/equiv/pass build/cre_slice/equiv/inputs: REF_SOURCES = $(SLICE_REF_RTL)
build/cre_slice/equiv/inputs: $(SLICE_NETLIST)

# Layout
place-slice: place-cre_slice
place-top: place-cre_top

# The floorplan check must fail on a turned macro and a pin off its edge
.PHONY: floorplan-check-fails
floorplan-check-fails:
	@mkdir -p build/ci
	@! python3 scripts/check_floorplan.py --level cre_slice --def tests/cases/floorplan_macro_r90_pin_north.def \
	    > build/ci/floorplan_bad.log 2>&1
	@grep -q '^FAIL macro orientation:.*in R90' build/ci/floorplan_bad.log
	@grep -q '^FAIL pin sides:.*res_valid on top' build/ci/floorplan_bad.log
	@echo "floorplan check failed on the turned macro and the misplaced pin, as it must"

# Constraints as the layout read them: nothing unmatched, no endpoint untimed
.PHONY: constraint-check-cre_slice constraint-check-cre_top
constraint-check-cre_slice constraint-check-cre_top: constraint-check-%: build/%/pnr/8_place.odb
	$(LOG_CHECK) build/$*/pnr/logs/8_place.log

# Hand-off views of every revision of both outlines: GDS, LEF, Liberty by
# corner, netlist, parasitics, constraints, pin order and limits, and the ECO
# rounds' scripts. The ECO constraints source the base's, so both go along.
# A portrait level takes the constraints and limits of the level it derives from.
HANDOFF := build/handoff
HANDOFF_LAYOUT_base := final
HANDOFF_LAYOUT_eco := eco
HANDOFF_LAYOUT_1200 := eco_1200
HANDOFF_LAYOUT_portrait := final
HANDOFF_LAYOUT_portrait_eco := eco
HANDOFF_VIEWS_base_cre_slice := $(SLICE_VIEWS)
HANDOFF_VIEWS_base_cre_top := $(TOP_VIEWS)
HANDOFF_VIEWS_eco_cre_slice := build/cre_slice/eco/views
HANDOFF_VIEWS_eco_cre_top := build/cre_top/eco/views
HANDOFF_VIEWS_1200_cre_slice := build/cre_slice/eco_1200/views
HANDOFF_VIEWS_1200_cre_top := build/cre_top/eco_1200/views
HANDOFF_VIEWS_portrait_cre_slice_portrait := build/cre_slice_portrait/views
HANDOFF_VIEWS_portrait_cre_top_portrait := build/cre_top_portrait/views
HANDOFF_VIEWS_portrait_eco_cre_slice_portrait := build/cre_slice_portrait/eco/views
HANDOFF_VIEWS_portrait_eco_cre_top_portrait := build/cre_top_portrait/eco/views
handoff_origin = $(or $(patsubst %_portrait,%,$(filter %_portrait,$(1))),$(1))
HANDOFF_SDC_base = constraints/$(1).sdc
HANDOFF_SDC_eco = constraints/$(1)_eco.sdc constraints/$(1).sdc
HANDOFF_SDC_1200 = constraints/$(1)_1200.sdc constraints/$(1).sdc
HANDOFF_SDC_portrait = constraints/$(call handoff_origin,$(1)).sdc
HANDOFF_SDC_portrait_eco = constraints/$(call handoff_origin,$(1))_eco.sdc constraints/$(call handoff_origin,$(1)).sdc

# $(1) revision, $(2) level: copy the set, then check the pin order of the DEF against the committed one
define handoff_level
	mkdir -p $(HANDOFF)/$(1)/$(2) $(HANDOFF)/pin_order
	cp build/$(2)/$(HANDOFF_LAYOUT_$(1))/$(2).{gds,v,spef,def} $(HANDOFF_VIEWS_$(1)_$(2))/$(2).lef \
	    $(HANDOFF_VIEWS_$(1)_$(2))/$(2)_{ss,tt,ff}.lib $(call HANDOFF_SDC_$(1),$(2)) \
	    doc/pins/$(2)_pin_order.csv signoff/$(call handoff_origin,$(2)).limits.toml $(HANDOFF)/$(1)/$(2)/
	python3 scripts/pin_order.py --def build/$(2)/$(HANDOFF_LAYOUT_$(1))/$(2).def --out $(HANDOFF)/pin_order/$(1)_$(2).csv
	cmp <(tail -n +2 doc/pins/$(2)_pin_order.csv) <(tail -n +2 $(HANDOFF)/pin_order/$(1)_$(2).csv)
endef

.PHONY: handoff
handoff: final-cre_slice views-cre_slice final-cre_top views-cre_top eco-cre_slice eco-cre_top eco1200-cre_slice eco1200-cre_top \
    final-cre_slice_portrait views-cre_slice_portrait final-cre_top_portrait views-cre_top_portrait \
    eco-cre_slice_portrait eco-cre_top_portrait
	@rm -rf $(HANDOFF)
	$(call handoff_level,base,cre_slice)
	$(call handoff_level,base,cre_top)
	$(call handoff_level,eco,cre_slice)
	$(call handoff_level,eco,cre_top)
	$(call handoff_level,1200,cre_slice)
	$(call handoff_level,1200,cre_top)
	$(call handoff_level,portrait,cre_slice_portrait)
	$(call handoff_level,portrait,cre_top_portrait)
	$(call handoff_level,portrait_eco,cre_slice_portrait)
	$(call handoff_level,portrait_eco,cre_top_portrait)
	cp -r eco $(HANDOFF)/eco/scripts
	cp tools/pnr_options.tcl $(HANDOFF)/eco/scripts/
	cp -r eco $(HANDOFF)/portrait_eco/scripts
	cp tools/pnr_options.tcl $(HANDOFF)/portrait_eco/scripts/
	@ls -l $(HANDOFF)/*/*

# Protocol models
model:
	$(MAKE) -C model

# Sign-off
bench:
	signoff run signoff/cre_slice.toml --only lock,design,bench
	signoff run signoff/cre_top.toml --only lock,design,bench

# Landing checks, as .ci/run calls them
.PHONY: ci
ci:
	scripts/ci.sh

# Every level of all three revisions rebuilt to GDS and signed off, with our own target checks.
# RECORD=1 writes the run's figures to runs/signoff.csv. RELEASE=1 holds every
# sign-off to the release bars and compares its figures with that file.
signoff:
	RECORD=$(RECORD) RELEASE=$(RELEASE) scripts/signoff_all.sh
