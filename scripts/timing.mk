# ============================================================================
# timing.mk : flat timing and clock insertion checks
# ============================================================================

ifndef TOOLS_MK_INCLUDED
include tools/tools.mk
endif

PYTHON      ?= python3
TIMING_DIR  := build/timing
TIMING_ARGS := --timer "$(PNR_TOOL)" --threads $(TOOL_THREADS)

.PHONY: check-flat check-insertion check-flat-bad check-insertion-bad

# ----------------------------------------------------------------------------
# Checks of the final layouts
# ----------------------------------------------------------------------------

# Layouts that the release's sign-off runs exported, with their parasitics
# (RELEASE_* in the Makefile). FLAT_BUILD names another build folder whose
# sign-off layouts are timed flat instead, only read from there.
FLAT_BUILD       ?=
TIMING_BEAM      := build/signoff/$(RELEASE_BEAM_RUN)
TIMING_TOP       := build/signoff/$(RELEASE_TOP_RUN)
FLAT_BEAM        := $(or $(FLAT_BUILD),build)/signoff/$(RELEASE_BEAM_RUN)
FLAT_TOP         := $(or $(FLAT_BUILD),build)/signoff/$(RELEASE_TOP_RUN)
LEVEL_LAYOUT      = --netlist $(1)/layout/final.v --spef-dir $(1)/parasitics
PARTITION_LAYOUT  = --partition-netlist $(1)/layout/final.v --partition-spef-dir $(1)/parasitics

# Top and partitions timed flat in every mode at both corners
check-flat:
	@mkdir -p $(TIMING_DIR)
	set -o pipefail; $(PYTHON) scripts/check_flat_timing.py $(TIMING_ARGS) --level mbf_top \
	  $(call LEVEL_LAYOUT,$(FLAT_TOP)) $(call PARTITION_LAYOUT,$(FLAT_BEAM)) \
	  --out $(TIMING_DIR)/flat_mbf_top | tee $(TIMING_DIR)/flat_mbf_top.log

# Insertion delay against the partition's share, then through the partitions from the top's clk port
check-insertion:
	@mkdir -p $(TIMING_DIR)
	set -o pipefail; status=0; \
	$(PYTHON) scripts/check_clock_insertion.py $(TIMING_ARGS) --level mbf_beam $(call LEVEL_LAYOUT,$(TIMING_BEAM)) \
	  | tee $(TIMING_DIR)/insertion_mbf_beam.log || status=1; \
	$(PYTHON) scripts/check_clock_insertion.py $(TIMING_ARGS) --level mbf_top \
	  $(call LEVEL_LAYOUT,$(TIMING_TOP)) $(call PARTITION_LAYOUT,$(TIMING_BEAM)) \
	  | tee $(TIMING_DIR)/insertion_mbf_top.log || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Bad cases
# ----------------------------------------------------------------------------

# The partition with its clock tree weakened must fail flat timing and the insertion and slew limits.
BAD_TREE := $(TIMING_DIR)/bad/mbf_beam_weak_tree.v

$(BAD_TREE): $(TIMING_BEAM)/layout/final.v tests/cases/gen_bad_clock_tree.py
	$(PYTHON) tests/cases/gen_bad_clock_tree.py --netlist $< --out $@

# With FLAT_BUILD the weakened tree is made from that build's partition and timed on its parasitics.
FLAT_BAD_TREE := $(if $(FLAT_BUILD),$(TIMING_DIR)/bad/flat_mbf_beam_weak_tree.v,$(BAD_TREE))
FLAT_BAD_SPEF := --spef-dir $(FLAT_BEAM)/parasitics

$(TIMING_DIR)/bad/flat_mbf_beam_weak_tree.v: $(FLAT_BEAM)/layout/final.v tests/cases/gen_bad_clock_tree.py
	$(PYTHON) tests/cases/gen_bad_clock_tree.py --netlist $< --out $@

check-flat-bad: $(FLAT_BAD_TREE)
	@if $(PYTHON) scripts/check_flat_timing.py $(TIMING_ARGS) --level mbf_beam --netlist $(FLAT_BAD_TREE) \
	      $(FLAT_BAD_SPEF) --modes func --out $(TIMING_DIR)/bad/flat_mbf_beam > $(TIMING_DIR)/bad/flat.log 2>&1; then \
	  cat $(TIMING_DIR)/bad/flat.log; echo "flat timing passed a weakened clock tree"; exit 1; fi
	@for item in "slow   setup" "slow   hold" "fast   hold"; do \
	  grep -q "^FAIL  func   $$item" $(TIMING_DIR)/bad/flat.log || \
	    { cat $(TIMING_DIR)/bad/flat.log; echo "not caught: $$item"; exit 1; }; done
	@echo "flat timing rejects the weakened clock tree"

check-insertion-bad: $(BAD_TREE)
	@if $(PYTHON) scripts/check_clock_insertion.py $(TIMING_ARGS) --level mbf_beam --netlist $(BAD_TREE) \
	      --spef-dir $(TIMING_BEAM)/parasitics --modes func --sdc-dir tests/cases/clock_slew_limit \
	      --out $(TIMING_DIR)/bad/insertion_mbf_beam \
	      > $(TIMING_DIR)/bad/insertion.log 2>&1; then \
	  cat $(TIMING_DIR)/bad/insertion.log; echo "insertion check passed a weakened clock tree"; exit 1; fi
	@for item in "insertion, every flop" "slow   clock-path slew" "fast   clock-path slew"; do \
	  grep -q "^FAIL  func   $$item" $(TIMING_DIR)/bad/insertion.log || \
	    { cat $(TIMING_DIR)/bad/insertion.log; echo "not caught: $$item"; exit 1; }; done
	@echo "insertion check rejects the weakened clock tree"
