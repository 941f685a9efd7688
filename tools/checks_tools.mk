# Simulator command lines of the project's own checks, as $(call NAME,BENCH,ARGUMENT_FILE)
# Both exit non-zero on $error or a failed assertion.

# Netlists with the kit's cell models, specify blocks off
CHECK_NETLIST_SIM = $(SIM) sim -nospecify --timescale 1ns/1ps --threads 4 --top $(1) -f $(2)

# RTL in four states, every variable unknown at the start
CHECK_RTL_SIM = $(SIM) sim --timescale 1ns/1ps --threads 2 --top $(1) -f $(2)

# Equivalence of each level's ECO netlist with the base's routed netlist, in
# all three threshold voltages since the ECO may swap them. A hardened block
# is a box given by its ECO view and proved at its own level.
ECO_EQUIV_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach family,SEQ INVBUF SIMPLE AO OA,$(wildcard $(KIT_LIB)/asap7sc7p5t_$(family)_$(vt)_SS_nldm_*.lib*))) \
                  $(KIT_LIB)/fakeregfile_128x64.lib $(KIT_LIB)/fakeram7_128x64.lib

# $(1) level, $(2) clocks, $(3) views of its blocks, $(4) folder of the
# revision, $(5) make name of the revision
define eco_equiv
build/$(1)/$(4)/equiv/pass: build/$(1)/$(4)/$(1).v build/$(1)/final/$(1).v $(3) tools/eqcheck_eco.yaml tools/checks_tools.mk
	@echo "equivalence: build/$(1)/$(4)/$(1).v against build/$(1)/final/$(1).v"
	@rm -rf $$(@D)
	@mkdir -p $$(@D)/in/base $$(@D)/in/eco
	@cp build/$(1)/final/$(1).v $$(@D)/in/base/
	@cp build/$(1)/$(4)/$(1).v $$(@D)/in/eco/
	@sed -e 's|@TOP@|$(1)|g' -e 's|@THREADS@|$(THREADS)|' -e "s|@CLOCKS@|$(subst $(space),$(comma) ,$(foreach clock,$(2),'$(clock)'))|" \
	    -e 's|@LIBERTY@|$$(subst $$(space),$$(comma) ,$$(strip $$(abspath $(ECO_EQUIV_LIBS) $(3))))|' \
	    tools/eqcheck_eco.yaml > $$(@D)/job.yaml
	@cd $$$$(realpath $$(@D)) && $(EQUIV) --config job.yaml > run.log 2>&1; status=$$$$?; \
	    grep -o 'Verdict: [A-Z-]* (exit [0-9])' run.log; test $$$$status -eq 0
	@touch $$@

.PHONY: $(5)-equiv-$(1)
$(5)-equiv-$(1): build/$(1)/$(4)/equiv/pass
endef

$(eval $(call eco_equiv,cre_slice,clk,,eco,eco))
$(eval $(call eco_equiv,cre_top,clk hclk,build/cre_slice/eco/views/cre_slice_ss.lib,eco,eco))

# The 1.20 GHz grade, against the same base netlists
$(eval $(call eco_equiv,cre_slice,clk,,eco_1200,eco1200))
$(eval $(call eco_equiv,cre_top,clk hclk,build/cre_slice/eco_1200/views/cre_slice_ss.lib,eco_1200,eco1200))

# The portrait outline's 1.15 GHz revision, against its own frozen base
$(eval $(call eco_equiv,cre_slice_portrait,clk,,eco,eco))
$(eval $(call eco_equiv,cre_top_portrait,clk hclk,build/cre_slice_portrait/eco/views/cre_slice_portrait_ss.lib,eco,eco))

# The same proof must fail on a copy of the slice's ECO netlist with one NAND2 turned into a NOR2
.PHONY: eco-equiv-fails
eco-equiv-fails: build/cre_slice/eco/equiv/pass
	@rm -rf build/checks/eco_equiv_bad
	@mkdir -p build/checks/eco_equiv_bad/in/base build/checks/eco_equiv_bad/in/eco
	@cp build/cre_slice/eco/equiv/in/base/cre_slice.v build/checks/eco_equiv_bad/in/base/
	@sed '0,/ NAND2x1_ASAP7_75t_R /s// NOR2x1_ASAP7_75t_R /' build/cre_slice/eco/equiv/in/eco/cre_slice.v \
	    > build/checks/eco_equiv_bad/in/eco/cre_slice.v
	@! cmp -s build/cre_slice/eco/equiv/in/eco/cre_slice.v build/checks/eco_equiv_bad/in/eco/cre_slice.v
	@cp build/cre_slice/eco/equiv/job.yaml build/checks/eco_equiv_bad/
	@cd $$(realpath build/checks/eco_equiv_bad) && $(EQUIV) --config job.yaml > run.log 2>&1; test $$? -eq 1
	@grep -o 'Verdict: NOT-EQUIVALENT (exit 1)' build/checks/eco_equiv_bad/run.log
	@echo "equivalence failed on the changed gate, as it must"

# Equivalence of the portrait outline's renamed netlists with the frozen
# synthesized ones. The top is proved with its slices' netlists under it, so
# that the renamed placements are compared through their contents and not as
# boxes of different names.
# $(1) portrait level, $(2) top of the originals, $(3) original netlists,
# $(4) renamed netlists, $(5) clocks
define rename_equiv
build/$(1)/equiv/rename/pass: $(3) $(4) tools/eqcheck_rename.yaml tools/checks_tools.mk
	@echo "equivalence: $(4) against $(3)"
	@rm -rf $$(@D)
	@mkdir -p $$(@D)/in/golden $$(@D)/in/candidate
	@cp $(3) $$(@D)/in/golden/
	@cp $(4) $$(@D)/in/candidate/
	@sed -e "s|@GOLDEN@|$$(subst $$(space),$$(comma) ,$$(foreach file,$(3),'in/golden/$$(notdir $$(file))'))|" \
	    -e "s|@CANDIDATE@|$$(subst $$(space),$$(comma) ,$$(foreach file,$(4),'in/candidate/$$(notdir $$(file))'))|" \
	    -e 's|@GOLDEN_TOP@|$(2)|' -e 's|@CANDIDATE_TOP@|$(1)|' -e 's|@THREADS@|$(THREADS)|' \
	    -e "s|@CLOCKS@|$(subst $(space),$(comma) ,$(foreach clock,$(5),'$(clock)'))|" \
	    -e 's|@LIBERTY@|$$(subst $$(space),$$(comma) ,$$(strip $(SYNTH_LIBS)))|' \
	    tools/eqcheck_rename.yaml > $$(@D)/job.yaml
	@cd $$$$(realpath $$(@D)) && $(EQUIV) --config job.yaml > run.log 2>&1; status=$$$$?; \
	    grep -o 'Verdict: [A-Z-]* (exit [0-9])' run.log; test $$$$status -eq 0
	@touch $$@

.PHONY: rename-equiv-$(1)
rename-equiv-$(1): build/$(1)/equiv/rename/pass
endef

$(eval $(call rename_equiv,cre_slice_portrait,cre_slice,$(SLICE_NETLIST),build/cre_slice_portrait/synth/cre_slice_portrait.v,clk))
$(eval $(call rename_equiv,cre_top_portrait,cre_top,$(TOP_NETLIST) $(SLICE_NETLIST),build/cre_top_portrait/synth/cre_top_portrait.v build/cre_slice_portrait/synth/cre_slice_portrait.v,clk hclk))

# The same proof must fail on a renamed slice with one NAND2 turned into a NOR2
.PHONY: rename-equiv-fails
rename-equiv-fails: build/cre_slice_portrait/equiv/rename/pass
	@rm -rf build/checks/rename_equiv_bad
	@mkdir -p build/checks/rename_equiv_bad/in/golden build/checks/rename_equiv_bad/in/candidate
	@cp build/cre_slice_portrait/equiv/rename/in/golden/cre_slice.v build/checks/rename_equiv_bad/in/golden/
	@sed '0,/ NAND2x1_ASAP7_75t_R /s// NOR2x1_ASAP7_75t_R /' build/cre_slice_portrait/equiv/rename/in/candidate/cre_slice_portrait.v \
	    > build/checks/rename_equiv_bad/in/candidate/cre_slice_portrait.v
	@! cmp -s build/cre_slice_portrait/equiv/rename/in/candidate/cre_slice_portrait.v build/checks/rename_equiv_bad/in/candidate/cre_slice_portrait.v
	@cp build/cre_slice_portrait/equiv/rename/job.yaml build/checks/rename_equiv_bad/
	@cd $$(realpath build/checks/rename_equiv_bad) && $(EQUIV) --config job.yaml > run.log 2>&1; test $$? -eq 1
	@grep -o 'Verdict: NOT-EQUIVALENT (exit 1)' build/checks/rename_equiv_bad/run.log
	@echo "equivalence failed on the changed gate, as it must"
