# ============================================================================
# eco.mk : release 1.3, a change on release 1.2's routed partition
# ============================================================================

ECO_BEAM := build/mbf_beam_eco
ECO_TOP  := build/mbf_top_eco

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL, the reference of the netlist proofs
# ----------------------------------------------------------------------------

ECO_RTL_mbf_beam = $(call rtl_ordered,$(patsubst %,$(ECO_SRC)/%,$(RTL_mbf_beam)))

$(ECO_BEAM)/synth.v: $(ECO_SRC)/done $(SDC_mbf_beam) tools/synth.tcl tools/tools.mk
	@mkdir -p $(@D)
	@printf '%s\n' $(ECO_RTL_mbf_beam) > $(@D)/synth.files
	$(call synth_run,mbf_beam,constraints/mbf_beam/func.sdc,$(@D),$(@D)/synth.files,)

synth-mbf_beam_eco: $(ECO_BEAM)/synth.v
.PHONY: synth-mbf_beam_eco

# ----------------------------------------------------------------------------
# Change on release 1.2's routed partition, its checks and views
# ----------------------------------------------------------------------------

# Release 1.2's database is rebuilt from the frozen sources by the rules of
# flow.mk, and the patch is applied to it here.
ECO_FLOW_BEAM := FLOW_BUILD_DIR=$(ECO_BEAM) ECO_BASE=build/mbf_beam/final.odb

$(ECO_BEAM)/eco.sum: build/mbf_beam/final.odb build/mbf_beam/scan_chains.rpt $(FLOW_DIR)/mbf_beam/patch.tcl \
                     $(FLOW_DIR)/mbf_beam/patch_mode.tcl $(FLOW_DIR)/mbf_beam/setup.tcl $(FLOW_COMMON) $(SDC_mbf_beam) FORCE
	$(content_stamp)

# The patch in the functional mode, then the other two modes in turn
$(ECO_BEAM)/eco.odb: $(ECO_BEAM)/eco.sum
	$(ECO_FLOW_BEAM) $(call pnr_run,$(FLOW_DIR)/mbf_beam/patch.tcl,$(ECO_BEAM)/eco_func.log)
	$(ECO_FLOW_BEAM) ECO_MODE=shift ECO_IN=eco_func ECO_OUT=eco_shift \
	  $(call pnr_run,$(FLOW_DIR)/mbf_beam/patch_mode.tcl,$(ECO_BEAM)/eco_shift.log)
	$(ECO_FLOW_BEAM) ECO_MODE=bist ECO_IN=eco_shift ECO_OUT=eco \
	  $(call pnr_run,$(FLOW_DIR)/mbf_beam/patch_mode.tcl,$(ECO_BEAM)/eco.log)

$(ECO_BEAM)/final.sum: $(ECO_BEAM)/eco.odb $(FLOW_DIR)/mbf_beam/final.tcl FORCE
	$(content_stamp)

$(ECO_BEAM)/final.odb: $(ECO_BEAM)/final.sum
	$(ECO_FLOW_BEAM) $(call pnr_run,$(FLOW_DIR)/mbf_beam/final.tcl,$(ECO_BEAM)/final.log)

flow-mbf_beam_eco-final: $(ECO_BEAM)/final.odb
.PHONY: flow-mbf_beam_eco-final

$(ECO_BEAM)/final.def $(ECO_BEAM)/final.v: $(ECO_BEAM)/final.odb ;

$(ECO_BEAM)/final.gds: $(ECO_BEAM)/final.odb $(FLOW_DIR)/common/gds_merge.py
	klayout -zz -r $(FLOW_DIR)/common/gds_merge.py -rd def=$(ECO_BEAM)/final.def -rd lefs="$(GDS_LEFS)" \
	  -rd layouts="$(GDS_LAYOUTS)" -rd map=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map -rd out=$@ \
	  > $(ECO_BEAM)/gds.log 2>&1 || (tail -5 $(ECO_BEAM)/gds.log; exit 1)

flow-mbf_beam_eco-gds: $(ECO_BEAM)/final.gds
.PHONY: flow-mbf_beam_eco-gds

# Abstract and timing views, one corner a session as for release 1.2
$(ECO_BEAM)/mbf_beam_slow.lib $(ECO_BEAM)/mbf_beam_typ.lib $(ECO_BEAM)/mbf_beam_fast.lib: $(ECO_BEAM)/mbf_beam.lef ;
$(ECO_BEAM)/mbf_beam.lef: $(ECO_BEAM)/final.odb $(FLOW_DIR)/mbf_beam/abstract.tcl $(SDC_mbf_beam)
	for corner in slow typ fast; do \
	  FLOW_BUILD_DIR=$(ECO_BEAM) ABSTRACT_STAGE=final ABSTRACT_CORNER=$$corner \
	  $(call pnr_run,$(FLOW_DIR)/mbf_beam/abstract.tcl,$(ECO_BEAM)/abstract_$$corner.log) || exit 1; \
	done

# The top keeps its own routed layout, merged with the changed partition
$(ECO_TOP)/final.gds: build/mbf_top/final.odb $(ECO_BEAM)/final.gds $(ECO_BEAM)/mbf_beam.lef $(FLOW_DIR)/common/gds_merge.py
	@mkdir -p $(@D)
	klayout -zz -r $(FLOW_DIR)/common/gds_merge.py -rd def=build/mbf_top/final.def \
	  -rd lefs="$(GDS_LEFS) $(abspath $(ECO_BEAM)/mbf_beam.lef)" \
	  -rd layouts="$(GDS_LAYOUTS) $(abspath $(ECO_BEAM)/final.gds)" \
	  -rd map=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map -rd out=$@ \
	  > $(ECO_TOP)/gds.log 2>&1 || (tail -5 $(ECO_TOP)/gds.log; exit 1)

flow-mbf_top_eco-gds: $(ECO_TOP)/final.gds
.PHONY: flow-mbf_top_eco-gds

# ----------------------------------------------------------------------------
# Release 1.2 against release 1.3 with the new term held inactive
# ----------------------------------------------------------------------------

ECO_EQUIV_DIR := $(ECO_BEAM)/equiv

eco-equiv: $(ECO_BEAM)/final.odb build/mbf_beam/final.v $(FLOW_DIR)/mbf_beam/patch_inactive.tcl tools/eco_equiv_job.sh
	@rm -rf $(ECO_EQUIV_DIR) && mkdir -p $(ECO_EQUIV_DIR)/in
	FLOW_BUILD_DIR=$(ECO_BEAM) $(call pnr_run,$(FLOW_DIR)/mbf_beam/patch_inactive.tcl,$(ECO_EQUIV_DIR)/inactive.log)
	cp $(ECO_BEAM)/inactive/eco_inactive.v $(ECO_EQUIV_DIR)/in/eco.v
	cp build/mbf_beam/final.v $(ECO_EQUIV_DIR)/in/base.v
	EQUIV_THREADS=$(TOOL_THREADS) sh tools/eco_equiv_job.sh $(ECO_EQUIV_DIR)
	$(call equiv_run,$(ECO_EQUIV_DIR),inactive)

.PHONY: eco-equiv

# With the new term left active the two releases differ, and the same job
# must say so
eco-equiv-bad: $(ECO_BEAM)/final.v build/mbf_beam/final.v tools/eco_equiv_job.sh
	@rm -rf $(ECO_EQUIV_DIR)-bad && mkdir -p $(ECO_EQUIV_DIR)-bad/in
	cp $(ECO_BEAM)/final.v $(ECO_EQUIV_DIR)-bad/in/eco.v
	cp build/mbf_beam/final.v $(ECO_EQUIV_DIR)-bad/in/base.v
	EQUIV_THREADS=$(TOOL_THREADS) sh tools/eco_equiv_job.sh $(ECO_EQUIV_DIR)-bad
	$(call equiv_differs,$(ECO_EQUIV_DIR)-bad,inactive)
	@echo "equivalence of the releases rejects the patch with its term active"

.PHONY: eco-equiv-bad

# ============================================================================
# Release 1.4, a change on release 1.3's routed partition
# ============================================================================

ECO14_BEAM := build/mbf_beam_eco14
ECO14_TOP  := build/mbf_top_eco14

ECO14_RTL_mbf_beam = $(call rtl_ordered,$(patsubst %,$(ECO14_SRC)/%,$(RTL_mbf_beam)))

$(ECO14_BEAM)/synth.v: $(ECO14_SRC)/done $(SDC_mbf_beam) tools/synth.tcl tools/tools.mk
	@mkdir -p $(@D)
	@printf '%s\n' $(ECO14_RTL_mbf_beam) > $(@D)/synth.files
	$(call synth_run,mbf_beam,constraints/mbf_beam/func.sdc,$(@D),$(@D)/synth.files,)

synth-mbf_beam_eco14: $(ECO14_BEAM)/synth.v
.PHONY: synth-mbf_beam_eco14

# Release 1.3's database is rebuilt by the rules above, and the second patch
# is applied to it here
ECO14_FLOW_BEAM := FLOW_BUILD_DIR=$(ECO14_BEAM) ECO_BASE=$(ECO_BEAM)/final.odb

$(ECO14_BEAM)/eco.sum: $(ECO_BEAM)/final.odb $(ECO_BEAM)/scan_chains.rpt $(FLOW_DIR)/mbf_beam/patch_1.4.tcl \
                       $(FLOW_DIR)/mbf_beam/patch_mode.tcl $(FLOW_DIR)/mbf_beam/setup.tcl $(FLOW_COMMON) $(SDC_mbf_beam) FORCE
	$(content_stamp)

$(ECO14_BEAM)/eco.odb: $(ECO14_BEAM)/eco.sum
	$(ECO14_FLOW_BEAM) $(call pnr_run,$(FLOW_DIR)/mbf_beam/patch_1.4.tcl,$(ECO14_BEAM)/eco_func.log)
	$(ECO14_FLOW_BEAM) ECO_MODE=shift ECO_IN=eco_func ECO_OUT=eco_shift \
	  $(call pnr_run,$(FLOW_DIR)/mbf_beam/patch_mode.tcl,$(ECO14_BEAM)/eco_shift.log)
	$(ECO14_FLOW_BEAM) ECO_MODE=bist ECO_IN=eco_shift ECO_OUT=eco \
	  $(call pnr_run,$(FLOW_DIR)/mbf_beam/patch_mode.tcl,$(ECO14_BEAM)/eco.log)

$(ECO14_BEAM)/final.sum: $(ECO14_BEAM)/eco.odb $(FLOW_DIR)/mbf_beam/final.tcl FORCE
	$(content_stamp)

$(ECO14_BEAM)/final.odb: $(ECO14_BEAM)/final.sum
	$(ECO14_FLOW_BEAM) $(call pnr_run,$(FLOW_DIR)/mbf_beam/final.tcl,$(ECO14_BEAM)/final.log)

flow-mbf_beam_eco14-final: $(ECO14_BEAM)/final.odb
.PHONY: flow-mbf_beam_eco14-final

$(ECO14_BEAM)/final.def $(ECO14_BEAM)/final.v: $(ECO14_BEAM)/final.odb ;

$(ECO14_BEAM)/final.gds: $(ECO14_BEAM)/final.odb $(FLOW_DIR)/common/gds_merge.py
	klayout -zz -r $(FLOW_DIR)/common/gds_merge.py -rd def=$(ECO14_BEAM)/final.def -rd lefs="$(GDS_LEFS)" \
	  -rd layouts="$(GDS_LAYOUTS)" -rd map=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map -rd out=$@ \
	  > $(ECO14_BEAM)/gds.log 2>&1 || (tail -5 $(ECO14_BEAM)/gds.log; exit 1)

flow-mbf_beam_eco14-gds: $(ECO14_BEAM)/final.gds
.PHONY: flow-mbf_beam_eco14-gds

$(ECO14_BEAM)/mbf_beam_slow.lib $(ECO14_BEAM)/mbf_beam_typ.lib $(ECO14_BEAM)/mbf_beam_fast.lib: $(ECO14_BEAM)/mbf_beam.lef ;
$(ECO14_BEAM)/mbf_beam.lef: $(ECO14_BEAM)/final.odb $(FLOW_DIR)/mbf_beam/abstract.tcl $(SDC_mbf_beam)
	for corner in slow typ fast; do \
	  FLOW_BUILD_DIR=$(ECO14_BEAM) ABSTRACT_STAGE=final ABSTRACT_CORNER=$$corner \
	  $(call pnr_run,$(FLOW_DIR)/mbf_beam/abstract.tcl,$(ECO14_BEAM)/abstract_$$corner.log) || exit 1; \
	done

$(ECO14_TOP)/final.gds: build/mbf_top/final.odb $(ECO14_BEAM)/final.gds $(ECO14_BEAM)/mbf_beam.lef $(FLOW_DIR)/common/gds_merge.py
	@mkdir -p $(@D)
	klayout -zz -r $(FLOW_DIR)/common/gds_merge.py -rd def=build/mbf_top/final.def \
	  -rd lefs="$(GDS_LEFS) $(abspath $(ECO14_BEAM)/mbf_beam.lef)" \
	  -rd layouts="$(GDS_LAYOUTS) $(abspath $(ECO14_BEAM)/final.gds)" \
	  -rd map=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map -rd out=$@ \
	  > $(ECO14_TOP)/gds.log 2>&1 || (tail -5 $(ECO14_TOP)/gds.log; exit 1)

flow-mbf_top_eco14-gds: $(ECO14_TOP)/final.gds
.PHONY: flow-mbf_top_eco14-gds

# ----------------------------------------------------------------------------
# Release 1.3 against release 1.4 with the new release held inactive
# ----------------------------------------------------------------------------

ECO14_EQUIV_DIR := $(ECO14_BEAM)/equiv

eco14-equiv: $(ECO14_BEAM)/final.odb $(ECO_BEAM)/final.v $(FLOW_DIR)/mbf_beam/patch_1.4_inactive.tcl tools/eco_equiv_job.sh
	@rm -rf $(ECO14_EQUIV_DIR) && mkdir -p $(ECO14_EQUIV_DIR)/in
	FLOW_BUILD_DIR=$(ECO14_BEAM) $(call pnr_run,$(FLOW_DIR)/mbf_beam/patch_1.4_inactive.tcl,$(ECO14_EQUIV_DIR)/inactive.log)
	cp $(ECO14_BEAM)/inactive/eco_inactive.v $(ECO14_EQUIV_DIR)/in/eco.v
	cp $(ECO_BEAM)/final.v $(ECO14_EQUIV_DIR)/in/base.v
	EQUIV_THREADS=$(TOOL_THREADS) sh tools/eco_equiv_job.sh $(ECO14_EQUIV_DIR)
	$(call equiv_run,$(ECO14_EQUIV_DIR),inactive)

.PHONY: eco14-equiv

eco14-equiv-bad: $(ECO14_BEAM)/final.v $(ECO_BEAM)/final.v tools/eco_equiv_job.sh
	@rm -rf $(ECO14_EQUIV_DIR)-bad && mkdir -p $(ECO14_EQUIV_DIR)-bad/in
	cp $(ECO14_BEAM)/final.v $(ECO14_EQUIV_DIR)-bad/in/eco.v
	cp $(ECO_BEAM)/final.v $(ECO14_EQUIV_DIR)-bad/in/base.v
	EQUIV_THREADS=$(TOOL_THREADS) sh tools/eco_equiv_job.sh $(ECO14_EQUIV_DIR)-bad
	$(call equiv_differs,$(ECO14_EQUIV_DIR)-bad,inactive)
	@echo "equivalence of releases 1.3 and 1.4 rejects the patch with its term active"

.PHONY: eco14-equiv-bad
