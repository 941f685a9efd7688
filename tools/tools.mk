# Tool commands and their rules

SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
EQUIV ?= eqcheck

# Slow corner RVT and LVT cells, macros last since the first file sets the units
KIT_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_LIBS := $(foreach vt,RVT LVT,$(foreach family,SEQ INVBUF SIMPLE AO OA,$(wildcard $(KIT_LIB)/asap7sc7p5t_$(family)_$(vt)_SS_nldm_*.lib*))) \
              $(KIT_LIB)/fakeregfile_128x64.lib $(KIT_LIB)/fakeram7_128x64.lib

TOOL_VERSIONS := $(shell $(SYNTH) --version | head -1; $(EQUIV) --version)

empty :=
space := $(empty) $(empty)
comma := ,

# Synthesis of one level, with SYNTH_SOURCES, SYNTH_SDC and SYNTH_BLACKBOXES set for its netlist
$(SYNTH_NETLISTS): build/%.v: build/%.inputs
	@echo "synthesis: $@"
	@SYNTH_TOP=$(notdir $*) SYNTH_DIR=$(abspath $(@D)) SYNTH_SOURCES="$(abspath $(SYNTH_SOURCES))" \
	    SYNTH_SDC=$(abspath $(SYNTH_SDC)) SYNTH_BLACKBOXES="$(SYNTH_BLACKBOXES)" SYNTH_LIBS="$(SYNTH_LIBS)" \
	    THREADS=$(THREADS) $(SYNTH) tools/synth.tcl > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -E 'FLOW-040|SEQ-011' $(@D)/synth.log

$(SYNTH_NETLISTS:.v=.inputs): FORCE
	$(call hash_inputs,$(SYNTH_SOURCES) $(SYNTH_SDC) tools/synth.tcl tools/tools.mk,$(SYNTH_BLACKBOXES) $(SYNTH_LIBS) $(TOOL_VERSIONS))

# Equivalence of a synthesized netlist with its RTL
# eqcheck refuses paths through links and inputs in its own folder, so it runs in the real path with its inputs in in/.
$(EQUIV_PASSES): build/%/equiv/pass: build/%/equiv/inputs
	@echo "equivalence: build/$*/synth/$*.v against its RTL"
	@rm -rf $(@D)/in $(@D)/pass
	@mkdir -p $(@D)/in/netlist
	@$(SYNTH) ref --top $* $(addprefix --lib ,$(SYNTH_LIBS)) --findings $(@D)/in/findings.txt \
	    -o $(@D)/in/ref.v $(REF_SOURCES) > $(@D)/ref.log 2>&1 || { cat $(@D)/ref.log; exit 1; }
	@cp build/$*/synth/$*.v $(@D)/in/netlist/
	@cp -r build/$*/synth/hints $(@D)/in/hints
	@sed -e 's|@TOP@|$*|g' -e 's|@THREADS@|$(THREADS)|' -e 's|@LIBERTY@|$(subst $(space),$(comma) ,$(strip $(SYNTH_LIBS)))|' \
	    tools/eqcheck.yaml > $(@D)/job.yaml
	@cd $(realpath $(@D)) && $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; \
	    grep -o 'Verdict: [A-Z-]* (exit [0-9])' run.log; test $$status -eq 0
	@touch $@

$(EQUIV_PASSES:pass=inputs): build/%/equiv/inputs: FORCE
	$(call hash_inputs,build/$*/synth/$*.v $(REF_SOURCES) tools/eqcheck.yaml tools/tools.mk,$(SYNTH_LIBS) $(TOOL_VERSIONS))

# Fails on constraint warnings in layout stage logs
LOG_CHECK := sh tools/check_log.sh
