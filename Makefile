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
include eco/eco.mk
include scripts/checks.mk
include scripts/clock_tree_report.mk
include scripts/idle_power.mk
include scripts/eco_checks.mk
include scripts/exchange.mk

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

# Hand-off views of both levels: GDS, LEF, Liberty by corner, netlist, parasitics, constraints, pin order
HANDOFF := build/handoff
.PHONY: handoff
handoff: final-cre_slice views-cre_slice final-cre_top views-cre_top
	@rm -rf $(HANDOFF)
	@mkdir -p $(HANDOFF)/cre_slice $(HANDOFF)/cre_top
	cp build/cre_slice/final/cre_slice.gds build/cre_slice/final/cre_slice.v build/cre_slice/final/cre_slice.spef \
	    build/cre_slice/final/cre_slice.def build/cre_slice/views/cre_slice.lef build/cre_slice/views/cre_slice_*.lib \
	    constraints/cre_slice.sdc doc/pins/cre_slice_pin_order.csv $(HANDOFF)/cre_slice/
	cp build/cre_top/final/cre_top.gds build/cre_top/final/cre_top.v build/cre_top/final/cre_top.spef \
	    build/cre_top/final/cre_top.def build/cre_top/views/cre_top.lef build/cre_top/views/cre_top_*.lib \
	    constraints/cre_top.sdc doc/pins/cre_top_pin_order.csv $(HANDOFF)/cre_top/
	python3 scripts/pin_order.py --def build/cre_top/final/cre_top.def --out $(HANDOFF)/cre_top/pin_order_check.csv
	cmp <(tail -n +2 doc/pins/cre_top_pin_order.csv) <(tail -n +2 $(HANDOFF)/cre_top/pin_order_check.csv)
	@ls -l $(HANDOFF)/*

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

# Every level rebuilt to GDS and signed off, with our own target checks.
# RECORD=1 writes the run's figures to runs/signoff.csv.
signoff:
	RECORD=$(RECORD) scripts/signoff_all.sh
