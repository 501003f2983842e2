# ============================================================================
# flow.mk : make rules of the synthesis and layout stages
# ============================================================================

FLOW_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
ifndef TOOLS_MK_INCLUDED
include $(FLOW_DIR)/../tools/tools.mk
endif

LEVELS       := mbf_beam mbf_top
LAYOUT_STAGES := floorplan pdn global place cts grt route eco final

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

rtl_ordered = $(filter %_pkg.sv,$(1)) $(filter-out %_pkg.sv,$(1))
RTL_COMMON  := $(sort $(wildcard rtl/common/*.sv))
RTL_BEAM    := $(sort $(wildcard rtl/beam/*.sv))
RTL_TOP     := $(sort $(wildcard rtl/top/*.sv))

# The partition shares the top's March C- engine
RTL_mbf_beam := $(call rtl_ordered,$(RTL_COMMON) $(RTL_BEAM) $(wildcard rtl/top/mbist_engine.sv))
RTL_mbf_top  := $(call rtl_ordered,$(RTL_COMMON) $(RTL_BEAM) $(RTL_TOP))
BOXES_mbf_beam :=
BOXES_mbf_top  := mbf_beam

SDC_mbf_beam := $(sort $(wildcard constraints/mbf_beam/*.sdc))
SDC_mbf_top  := $(sort $(wildcard constraints/mbf_top/*.sdc))

FLOW_COMMON  := $(sort $(wildcard $(FLOW_DIR)/common/*.tcl))

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stamp is rewritten only when the content of its inputs changes, so a stage reruns on content, not dates.
define content_stamp
	@mkdir -p $(@D)
	@md5sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

define synth_rules
build/$(1)/synth.sum: $$(RTL_$(1)) $$(SDC_$(1)) tools/synth.tcl tools/tools.mk FORCE
	$$(content_stamp)

build/$(1)/synth.v: build/$(1)/synth.sum
	@mkdir -p $$(@D)
	@printf '%s\n' $$(RTL_$(1)) > build/$(1)/synth.files
	$$(call synth_run,$(1),constraints/$(1)/func.sdc,build/$(1),build/$(1)/synth.files,$$(BOXES_$(1)))

synth-$(1): build/$(1)/synth.v
.PHONY: synth-$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call synth_rules,$(level))))

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------

# Inputs are named ahead of the rules, since a prerequisite list is expanded when its rule is made.
# The top places the partition by its abstract and times it by its views
EXTRA_mbf_top := build/mbf_beam/mbf_beam.lef $(foreach corner,slow typ fast,build/mbf_beam/mbf_beam_$(corner).lib)

# Scripts that a stage of the top sources beside its own
HELPERS_mbf_top_floorplan :=
HELPERS_mbf_top_pdn   := $(addprefix $(FLOW_DIR)/mbf_top/,keepout_clear.tcl supply_taps.tcl)
HELPERS_mbf_top_cts   := $(addprefix $(FLOW_DIR)/mbf_top/,scan_check.tcl insertion.tcl)
HELPERS_mbf_top_grt   := $(addprefix $(FLOW_DIR)/mbf_top/,antenna_guard.tcl strap_clearance.tcl insertion.tcl)
HELPERS_mbf_top_final := $(addprefix $(FLOW_DIR)/mbf_top/,scan_check.tcl insertion.tcl)

# Each stage reads the database of the one before it and writes its own .odb, .def and .v.
previous_floorplan = synth.v
previous_pdn       = floorplan.odb
previous_global    = pdn.odb
previous_place     = global.odb
previous_cts       = place.odb
previous_grt       = cts.odb
previous_route     = grt.odb
previous_eco       = route.odb
previous_final     = eco.odb

define stage_rules
build/$(1)/$(2).sum: build/$(1)/$$(previous_$(2)) $(FLOW_DIR)/$(1)/$(2).tcl $(FLOW_DIR)/$(1)/setup.tcl \
                     $$(FLOW_COMMON) $$(SDC_$(1)) $$(EXTRA_$(1)) $$(HELPERS_$(1)_$(2)) FORCE
	$$(content_stamp)

build/$(1)/$(2).odb: build/$(1)/$(2).sum
	$$(call pnr_run,$(FLOW_DIR)/$(1)/$(2).tcl,build/$(1)/$(2).log)
	@if grep -Eq '$$(PNR_UNMATCHED)' build/$(1)/$(2).log; then \
	  grep -E '$$(PNR_UNMATCHED)' build/$(1)/$(2).log; echo "$(1) $(2): a constraint matches nothing"; exit 1; fi

flow-$(1)-$(2): build/$(1)/$(2).odb
.PHONY: flow-$(1)-$(2)
endef
$(foreach level,$(LEVELS),$(foreach stage,$(LAYOUT_STAGES),$(eval $(call stage_rules,$(level),$(stage)))))

# Layout of the routed partition, merged with the kit's cell and SRAM layouts
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
GDS_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
           $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
           $(FLOW_HOME)/platforms/ihp-sg13g2/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
GDS_LAYOUTS = $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
              $(KIT_REF)/sg13g2_sram/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds
build/mbf_beam/final.gds: build/mbf_beam/final.odb $(FLOW_DIR)/common/gds_merge.py
	klayout -zz -r $(FLOW_DIR)/common/gds_merge.py -rd def=build/mbf_beam/final.def -rd lefs="$(GDS_LEFS)" \
	  -rd layouts="$(GDS_LAYOUTS)" -rd map=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map -rd out=$@ \
	  > build/mbf_beam/gds.log 2>&1 || (tail -5 build/mbf_beam/gds.log; exit 1)

flow-mbf_beam-gds: build/mbf_beam/final.gds
.PHONY: flow-mbf_beam-gds

# One session a corner, from the routed partition unless ABSTRACT_STAGE names an earlier database
ABSTRACT_STAGE ?= final
build/mbf_beam/mbf_beam_slow.lib build/mbf_beam/mbf_beam_typ.lib build/mbf_beam/mbf_beam_fast.lib: build/mbf_beam/mbf_beam.lef ;
build/mbf_beam/mbf_beam.lef: build/mbf_beam/$(ABSTRACT_STAGE).odb $(FLOW_DIR)/mbf_beam/abstract.tcl $(SDC_mbf_beam)
	for corner in slow typ fast; do \
	  ABSTRACT_STAGE=$(ABSTRACT_STAGE) ABSTRACT_CORNER=$$corner \
	  $(call pnr_run,$(FLOW_DIR)/mbf_beam/abstract.tcl,build/mbf_beam/abstract_$$corner.log) || exit 1; \
	done

# Layout of the routed top, merged with the kit's layouts and the partition's own. Paths are absolute,
# since the reader takes them from the DEF's folder.
build/mbf_top/final.gds: build/mbf_top/final.odb build/mbf_beam/final.gds $(FLOW_DIR)/common/gds_merge.py
	klayout -zz -r $(FLOW_DIR)/common/gds_merge.py -rd def=build/mbf_top/final.def \
	  -rd lefs="$(GDS_LEFS) $(abspath build/mbf_beam/mbf_beam.lef)" \
	  -rd layouts="$(GDS_LAYOUTS) $(abspath build/mbf_beam/final.gds)" \
	  -rd map=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map -rd out=$@ \
	  > build/mbf_top/gds.log 2>&1 || (tail -5 build/mbf_top/gds.log; exit 1)

flow-mbf_top-gds: build/mbf_top/final.gds
.PHONY: flow-mbf_top-gds

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# The partition through global placement, held to its constraints, macros and supplies
flow-ci: build/mbf_beam/global.odb
	$(call pnr_run,$(FLOW_DIR)/mbf_beam/ci.tcl,build/mbf_beam/ci.log) || (tail -20 build/mbf_beam/ci.log; exit 1)
	$(PYTHON) scripts/check_floorplan.py --level mbf_beam --stage global

# Equivalence of the last netlist of that flow with the RTL, scan outputs removed and scan_en held low, in
# functional mode and again with test_mode free
EQUIV_DIR := build/mbf_beam/equiv
flow-equiv: build/mbf_beam/global.odb tools/equiv_job.sh
	@rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	$(call pnr_run,$(FLOW_DIR)/common/equiv_netlist.tcl,$(EQUIV_DIR)/netlist.log)
	$(call equiv_ref,mbf_beam,$(EQUIV_DIR)/in/ref.v,$(RTL_mbf_beam),$(BOXES_mbf_beam)) > $(EQUIV_DIR)/ref.log 2>&1
	cp -r build/mbf_beam/stages $(EQUIV_DIR)/in/stages
	EQUIV_THREADS=$(TOOL_THREADS) sh tools/equiv_job.sh mbf_beam $(EQUIV_DIR) rst_n clk
	$(call equiv_run,$(EQUIV_DIR),func)
	$(call equiv_run,$(EQUIV_DIR),test)

# Early sign-off of each level's constraints on its placed or synthesized design
flow-early-mbf_beam: build/mbf_beam/place.def
	signoff run signoff/mbf_beam.toml --early build/mbf_beam/place.def
flow-early-mbf_top: build/mbf_top/synth.v
	signoff run signoff/mbf_top.toml --early build/mbf_top/synth.v

build/%.def: build/%.odb ;

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

PICTURE_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
               $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
               $(FLOW_HOME)/platforms/ihp-sg13g2/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef

build/%/place.png: build/%/place.odb
	PICTURE_LEFS="$(PICTURE_LEFS) $(if $(filter mbf_top,$*),build/mbf_beam/mbf_beam.lef)" \
	PICTURE_DEF=build/$*/place.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	openroad -no_init -exit $(FLOW_DIR)/common/picture.tcl > build/$*/picture.log 2>&1

flow-pictures: build/mbf_beam/place.png build/mbf_top/place.png

build/mbf_top/final.png: build/mbf_top/final.odb
	PICTURE_LEFS="$(PICTURE_LEFS) build/mbf_beam/mbf_beam.lef" \
	PICTURE_DEF=build/mbf_top/final.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	openroad -no_init -exit $(FLOW_DIR)/common/picture.tcl > build/mbf_top/picture.log 2>&1

# Overflow of the top's last global route over its blocks, drawn whether the route closed or not
flow-mbf_top-congestion: $(FLOW_DIR)/mbf_top/congestion_map.py
	$(PYTHON) $(FLOW_DIR)/mbf_top/congestion_map.py --def build/mbf_top/cts.def \
	  --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
	  --lef build/mbf_beam/mbf_beam.lef --report build/mbf_top/grt.congestion.rpt --out build/mbf_top/grt.congestion.png
.PHONY: flow-mbf_top-congestion
.PHONY: flow-ci flow-equiv flow-early-mbf_beam flow-early-mbf_top flow-pictures

PYTHON ?= python3

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# GDS, abstract, netlist, parasitics, a timing view a corner and the constraints of every mode and corner
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES   := func shift bist

# Databases of the release (RELEASE_* in the Makefile). After the ECO the
# partition's views come from its ECO database, and the top's from its own
# unchanged database with the ECO partition's abstract and timing views.
HANDOFF_BUILD_mbf_beam := $(RELEASE_BEAM)
HANDOFF_BUILD_mbf_top  := build/mbf_top
HANDOFF_GDS_mbf_beam   := $(RELEASE_BEAM)/final.gds
HANDOFF_GDS_mbf_top    := $(RELEASE_TOP_GDS)
HANDOFF_VIEWS_mbf_top  := $(RELEASE_BEAM)/mbf_beam.lef $(foreach corner,slow typ fast,$(RELEASE_BEAM)/mbf_beam_$(corner).lib)

define handoff_rules
build/handoff/$(1)/$(1).lef: $(HANDOFF_BUILD_$(1))/final.odb $(HANDOFF_GDS_$(1)) $(HANDOFF_VIEWS_$(1)) \
                             $(FLOW_DIR)/common/handoff.tcl $$(SDC_$(1))
	@rm -rf $$(@D) && mkdir -p $$(@D)
	for corner in $(HANDOFF_CORNERS); do for mode in $(HANDOFF_MODES); do \
	  FLOW_BUILD_DIR=$(HANDOFF_BUILD_$(1)) HANDOFF_PARTITION_DIR=$(RELEASE_BEAM) \
	  HANDOFF_LEVEL=$(1) HANDOFF_CORNER=$$$$corner HANDOFF_MODE=$$$$mode HANDOFF_DIR=$$(@D) \
	  $$(call pnr_run,$(FLOW_DIR)/common/handoff.tcl,$$(@D)/handoff_$$$${corner}_$$$$mode.log) || exit 1; \
	done; done
	cp $(HANDOFF_GDS_$(1)) $$(@D)/$(1).gds

handoff-$(1): build/handoff/$(1)/$(1).lef
.PHONY: handoff-$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_rules,$(level))))

handoff: handoff-mbf_beam handoff-mbf_top
.PHONY: handoff
