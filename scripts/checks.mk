# Checks of our own that sign-off does not run

ifndef CHECK_NETLIST_SIM
$(error CHECK_NETLIST_SIM is not set: include tools/checks_tools.mk ahead of scripts/checks.mk)
endif
ifndef FLAT_DIR
$(error FLAT_DIR is not set: include flow/flow.mk ahead of scripts/checks.mk)
endif

CHECKS_DIR := build/checks
MACRO_MODELS := macros/fakeram7_128x64.v macros/fakeregfile_128x64.v

.PHONY: scan-shift-cre_slice scan-shift-cre_top scan-shift-fails
.PHONY: reset-xcheck reset-xcheck-fails
.PHONY: vt-share-cre_slice vt-share-cre_top vt-share-fails

# Scan shift
# Each level's placed netlist comes from the flat timing stage, and the top
# reads the slice's as the model of its four placements. A routed netlist can
# be given in their place.
SCAN_DIR := $(CHECKS_DIR)/scan
SCAN_TAIL := 32
SCAN_NETLIST_cre_slice ?= $(FLAT_DIR)/cre_slice.v
SCAN_NETLIST_cre_top ?= $(FLAT_DIR)/cre_top.v
SCAN_NETLISTS_cre_slice := $(SCAN_NETLIST_cre_slice)
SCAN_NETLISTS_cre_top := $(SCAN_NETLIST_cre_top) $(SCAN_NETLIST_cre_slice)
SCAN_BENCH_cre_slice := cre_scan_slice_tb
SCAN_BENCH_cre_top := cre_scan_top_tb
SCAN_BENCH_FILE_cre_slice := tb/cre_scan_slice_tb.sv
SCAN_BENCH_FILE_cre_top := tb/cre_scan_top_tb.sv
SCAN_SOURCES := $(SCAN_DIR)/cells.v $(MACRO_MODELS) scripts/scan_shift.py tb/cre_scan_shifter.sv

$(SCAN_DIR)/cells.v: scripts/scan_shift.py
	@mkdir -p $(@D)
	python3 scripts/scan_shift.py models --out $@

# $(1) level, $(2) netlists, $(3) run folder: trace the chains, shift through them, compare
scan_shift = mkdir -p $(3) \
	&& python3 scripts/scan_shift.py prepare --level $(1) --netlist $(2) --tail $(SCAN_TAIL) --out $(3) \
	&& printf '%s\n' $(SCAN_DIR)/cells.v $(MACRO_MODELS) $(2) tb/cre_scan_shifter.sv $(SCAN_BENCH_FILE_$(1)) \
	    > $(3)/run.f \
	&& cat $(3)/plusargs.f >> $(3)/run.f \
	&& { $(call CHECK_NETLIST_SIM,$(SCAN_BENCH_$(1)),$(3)/run.f) > $(3)/sim.log 2>&1; status=$$?; \
	    python3 scripts/scan_shift.py judge --chains $(3)/chains.txt --plusargs $(3)/plusargs.f --log $(3)/sim.log \
	    && test $$status -eq 0 || { echo "see $(3)/sim.log"; false; }; }

define scan_level
scan-shift-$(1): $(SCAN_NETLISTS_$(1)) $(SCAN_SOURCES) $(SCAN_BENCH_FILE_$(1))
	@rm -rf $(SCAN_DIR)/$(1)
	@$$(call scan_shift,$(1),$(SCAN_NETLISTS_$(1)),$(SCAN_DIR)/$(1))
endef
$(foreach level,cre_slice cre_top,$(eval $(call scan_level,$(level))))

# A chain with one scan input on a functional net must fail its trace, and
# one whose flop keeps its scan enable low must fail the shift
scan-shift-fails: $(SCAN_NETLISTS_cre_slice) $(SCAN_SOURCES) $(SCAN_BENCH_FILE_cre_slice)
	@rm -rf $(SCAN_DIR)/bad
	@for fault in scan-input scan-enable; do \
	    mkdir -p $(SCAN_DIR)/bad/$$fault; \
	    python3 scripts/scan_shift.py break --level cre_slice --netlist $(SCAN_NETLISTS_cre_slice) --fault $$fault \
	        --out $(SCAN_DIR)/bad/$$fault/cre_slice.v || exit 1; \
	    ! ( $(call scan_shift,cre_slice,$(SCAN_DIR)/bad/$$fault/cre_slice.v,$(SCAN_DIR)/bad/$$fault) ) \
	        > $(SCAN_DIR)/bad/$$fault.log 2>&1 || exit 1; \
	done
	@grep '^FAIL cre_slice: chain to scan_out\[0\] passes through' $(SCAN_DIR)/bad/scan-input.log
	@grep '^FAIL chain 0: [0-9]* bits wrong' $(SCAN_DIR)/bad/scan-enable.log
	@echo "scan shift failed on the rewired scan input and on the low scan enable, as it must"

# Four-state reset check
XCHECK_DIR := $(CHECKS_DIR)/xcheck
XCHECK_SOURCES := $(call design_files,design.json) $(MACRO_MODELS) tb/cre_xcheck_tb.sv

# $(1) run folder, $(2) sources
reset_xcheck = mkdir -p $(1) \
	&& printf '%s\n' $(2) > $(1)/run.f \
	&& { $(call CHECK_RTL_SIM,cre_xcheck_tb,$(1)/run.f) > $(1)/sim.log 2>&1; status=$$?; \
	    grep -E 'unknown|XCHECK' $(1)/sim.log; \
	    test $$status -eq 0 && grep -q '^XCHECK PASS' $(1)/sim.log || { echo "see $(1)/sim.log"; false; }; }

reset-xcheck: $(XCHECK_SOURCES)
	@rm -rf $(XCHECK_DIR)/run
	@$(call reset_xcheck,$(XCHECK_DIR)/run,$(XCHECK_SOURCES))

# The same run with the reset of req_peer taken out of a copy of the request port
reset-xcheck-fails: $(XCHECK_SOURCES) scripts/reset_xcheck.py
	@rm -rf $(XCHECK_DIR)/bad
	@mkdir -p $(XCHECK_DIR)/bad
	@python3 scripts/reset_xcheck.py --source rtl/cre_req.sv --register req_peer --out $(XCHECK_DIR)/bad/cre_req.sv
	@! ( $(call reset_xcheck,$(XCHECK_DIR)/bad,$(patsubst rtl/cre_req.sv,$(XCHECK_DIR)/bad/cre_req.sv,$(XCHECK_SOURCES))) ) \
	    > $(XCHECK_DIR)/bad.log 2>&1
	@grep -m 1 'req_peer is unknown' $(XCHECK_DIR)/bad.log
	@echo "reset check failed on the missing reset of req_peer, as it must"

# Doorbells around the release of rst_n, with the crossing's two reset
# synchronizers on hclk released an edge apart in either order
.PHONY: release-race
RACE_DIR := $(CHECKS_DIR)/release_race
RACE_SOURCES := $(call design_files,design.json) $(MACRO_MODELS) tb/cre_tb_pkg.sv tb/cre_ahb_master.sv \
    tb/cre_release_race_tb.sv

release-race: $(RACE_SOURCES)
	@rm -rf $(RACE_DIR)
	@mkdir -p $(RACE_DIR)
	@printf '%s\n' $(RACE_SOURCES) > $(RACE_DIR)/run.f
	@{ $(call CHECK_RTL_SIM,cre_release_race_tb,$(RACE_DIR)/run.f) > $(RACE_DIR)/sim.log 2>&1; status=$$?; \
	    grep -E '^(held|ERROR|RACE)' $(RACE_DIR)/sim.log; \
	    test $$status -eq 0 && grep -q '^RACE PASS' $(RACE_DIR)/sim.log || { echo "see $(RACE_DIR)/sim.log"; false; }; }

# The bench's drain latency check must fail on an RTL copy whose drain
# leaves reset with its drop flag set: the drain then waits for a request
# credit in hand, and the first write after a reset whose credits come late
# is due 12 cycles after its chunk's ready cycle but leaves later
# (+test=starve, its last part)
.PHONY: drain-reset-fails
DRAIN_RESET_DIR := $(CHECKS_DIR)/drain_reset
DRAIN_RESET_BENCH := $(shell python3 -c 'import json; print(*json.load(open("design.json"))["bench"]["files"])')

drain-reset-fails: $(call design_files,design.json) $(MACRO_MODELS) $(DRAIN_RESET_BENCH)
	@rm -rf $(DRAIN_RESET_DIR)
	@mkdir -p $(DRAIN_RESET_DIR)/rtl
	@sed "0,/^\( *kill *<= *\)1'b0;/s//\11'b1;/" rtl/cre_drain.sv > $(DRAIN_RESET_DIR)/rtl/cre_drain.sv
	@! cmp -s rtl/cre_drain.sv $(DRAIN_RESET_DIR)/rtl/cre_drain.sv
	@diff rtl/cre_drain.sv $(DRAIN_RESET_DIR)/rtl/cre_drain.sv | grep '^>'
	@printf '%s\n' $(MACRO_MODELS) $(patsubst rtl/cre_drain.sv,$(DRAIN_RESET_DIR)/rtl/cre_drain.sv,$(call design_files,design.json)) \
	    $(DRAIN_RESET_BENCH) +test=starve > $(DRAIN_RESET_DIR)/run.f
	@{ $(call CHECK_RTL_SIM,cre_tb,$(DRAIN_RESET_DIR)/run.f) > $(DRAIN_RESET_DIR)/sim.log 2>&1; status=$$?; \
	    grep -m 1 'scoreboard: drain latency' $(DRAIN_RESET_DIR)/sim.log \
	    && grep -q '^BENCH FAIL starve' $(DRAIN_RESET_DIR)/sim.log && test $$status -ne 0 \
	    || { echo "the bench did not fail on the drain's drop flag set at reset; see $(DRAIN_RESET_DIR)/sim.log"; false; }; }
	@echo "the bench failed on the drain's drop flag set at reset, as it must"

# Vt share of the standard cells, taps and fillers left out
# SLVT is limited to 28% of cells, and the base revision stays under 15% to hold idle power.
# The ECO revision clears the aim, since its rounds may swap Vt up to the limit.
VT_SLVT_LIMIT := 28
VT_SLVT_AIM := 15
VT_DEF_cre_slice ?= build/cre_slice/pnr/9_legalize.def
VT_DEF_cre_top ?= build/cre_top/pnr/9_legalize.def

vt-share-cre_slice: $(VT_DEF_cre_slice) scripts/vt_share.py
	@python3 scripts/vt_share.py --def $(VT_DEF_cre_slice) --limit $(VT_SLVT_LIMIT) $(if $(VT_SLVT_AIM),--aim $(VT_SLVT_AIM))

vt-share-cre_top: $(VT_DEF_cre_top) $(VT_DEF_cre_slice) scripts/vt_share.py
	@python3 scripts/vt_share.py --def $(VT_DEF_cre_top) --block cre_slice=$(VT_DEF_cre_slice) \
	    --limit $(VT_SLVT_LIMIT) $(if $(VT_SLVT_AIM),--aim $(VT_SLVT_AIM))

vt-share-fails: scripts/vt_share.py tests/cases/vt_slvt_heavy.def
	@mkdir -p $(CHECKS_DIR)
	@! python3 scripts/vt_share.py --def tests/cases/vt_slvt_heavy.def --limit $(VT_SLVT_LIMIT) \
	    > $(CHECKS_DIR)/vt_bad.log 2>&1
	@grep '^FAIL cre_slice: SLVT share 30.00% above the limit' $(CHECKS_DIR)/vt_bad.log
	@echo "Vt share failed on the SLVT-heavy case, as it must"

# Instances touched by the ECO round, against the base's routed layout
.PHONY: eco-touched-cre_slice eco-touched-cre_top eco-touched-fails
ECO_TOUCHED_LIMIT := 4

define eco_touched
eco-touched-$(1): build/$(1)/final/$(1).def build/$(1)/eco/$(1).def scripts/eco_touched.py
	@python3 scripts/eco_touched.py --base build/$(1)/final/$(1).def --eco build/$(1)/eco/$(1).def --limit $(ECO_TOUCHED_LIMIT)

# The 1.20 GHz grade against the base, so that both rounds together are
# judged, then its own round against the 1.15 GHz revision
eco-touched-1200-$(1): build/$(1)/final/$(1).def build/$(1)/eco/$(1).def build/$(1)/eco_1200/$(1).def scripts/eco_touched.py
	@python3 scripts/eco_touched.py --base build/$(1)/final/$(1).def --eco build/$(1)/eco_1200/$(1).def --limit $(ECO_TOUCHED_LIMIT)
	@echo "this round alone, against the 1.15 GHz revision:"
	@python3 scripts/eco_touched.py --base build/$(1)/eco/$(1).def --eco build/$(1)/eco_1200/$(1).def --limit $(ECO_TOUCHED_LIMIT)
endef
$(foreach level,cre_slice cre_top,$(eval $(call eco_touched,$(level))))
.PHONY: eco-touched-1200-cre_slice eco-touched-1200-cre_top

# The sign-off's own counts of cells added, removed, resized and moved, for the
# 1.20 GHz round alone: its frozen check against the 1.15 GHz revision
.PHONY: eco-frozen-round-1200-cre_slice eco-frozen-round-1200-cre_top
eco-frozen-round-1200-cre_slice eco-frozen-round-1200-cre_top: eco-frozen-round-1200-%:
	@mkdir -p build/checks
	@signoff run signoff/$*_1200.toml --only frozen -D start=eco --out build/signoff/$*_1200_round \
	    > build/checks/$*_1200_round.log 2>&1; status=$$?; grep '^[A-Z]* *frozen' build/checks/$*_1200_round.log; \
	    python3 -c 'import json, sys; figures = json.load(open(sys.argv[1]))["checks"]["frozen"]["figures"]; \
	        print(", ".join("%s %s" % (name, figure["value"]) for name, figure in figures.items()))' \
	        build/signoff/$*_1200_round/report.json && test $$status -eq 0

eco-touched-fails: scripts/eco_touched.py tests/cases/eco_touched_base.def tests/cases/eco_touched_over.def
	@mkdir -p $(CHECKS_DIR)
	@! python3 scripts/eco_touched.py --base tests/cases/eco_touched_base.def --eco tests/cases/eco_touched_over.def \
	    --limit $(ECO_TOUCHED_LIMIT) > $(CHECKS_DIR)/eco_touched_bad.log 2>&1
	@grep '^FAIL cre_slice: touched share 9.38% above the limit' $(CHECKS_DIR)/eco_touched_bad.log
	@echo "touched count failed on the round over 4%, as it must"

# Layouts that must come out byte-identical to a frozen set: the landscape
# revisions and the portrait base to the freeze after the crossing mends. Each reference holds sha256sum's lines for its files, written from
# the build that the freeze records; GDS files carry timestamps and are left out.
LANDSCAPE_LAYOUTS := $(foreach level,cre_slice cre_top,build/$(level)/synth/$(level).v build/$(level)/pnr/13_finish.odb \
    $(foreach revision,final eco eco_1200,$(addprefix build/$(level)/$(revision)/$(level).,v def spef)))
PORTRAIT_LAYOUTS := $(foreach level,cre_slice_portrait cre_top_portrait,build/$(level)/synth/$(level).v \
    build/$(level)/pnr/13_finish.odb $(addprefix build/$(level)/final/$(level).,v def spef))

# $(1) files, $(2) reference, $(3) what the reference is: each file's hash,
# then the lines that differ from the reference
hash_compare = sha256sum $(1) > $(CHECKS_DIR)/hashes.sha256 \
	&& cat $(CHECKS_DIR)/hashes.sha256 \
	&& if diff $(2) $(CHECKS_DIR)/hashes.sha256; then \
	    echo "PASS $$(wc -l < $(2)) files byte-identical to $(3)"; \
	else echo "FAIL files differ from $(3)"; false; fi

.PHONY: landscape-hashes portrait-hashes hashes-fail
landscape-hashes: $(LANDSCAPE_LAYOUTS) runs/freeze_landscape.sha256
	@mkdir -p $(CHECKS_DIR)
	@$(call hash_compare,$(LANDSCAPE_LAYOUTS),runs/freeze_landscape.sha256,the landscape freeze)

portrait-hashes: $(PORTRAIT_LAYOUTS) runs/freeze_portrait.sha256
	@mkdir -p $(CHECKS_DIR)
	@$(call hash_compare,$(PORTRAIT_LAYOUTS),runs/freeze_portrait.sha256,the portrait freeze)

# A reference with one hash changed must fail
hashes-fail: $(LANDSCAPE_LAYOUTS) runs/freeze_landscape.sha256
	@mkdir -p $(CHECKS_DIR)
	@sed '1s/^./x/' runs/freeze_landscape.sha256 > $(CHECKS_DIR)/hashes_bad.sha256
	@! ( $(call hash_compare,$(LANDSCAPE_LAYOUTS),$(CHECKS_DIR)/hashes_bad.sha256,the landscape freeze) ) \
	    > $(CHECKS_DIR)/hashes_bad.log 2>&1
	@grep -q '^FAIL files differ from the landscape freeze' $(CHECKS_DIR)/hashes_bad.log
	@echo "the layout comparison failed on the changed hash, as it must"
