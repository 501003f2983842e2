# ============================================================================
# fill.mk : metal and active fill of the routed levels
# ============================================================================

FILL_DIR      := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
FILL_PYTHON   ?= $(or $(PYTHON_EXE),python3)
FILL_THREADS  ?= 3
FILL_IN       ?= build
FILL_OUT      ?= build
FILL_SRAM_LEF ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
FILL_SCRIPT   := $(FILL_DIR)/common/metal_fill.py

# The partition leaves TopMetal2 to the top, whose straps cross it
FILL_LAYERS_mbf_beam := Activ GatPoly Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1
FILL_LAYERS_mbf_top  := Activ GatPoly Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2

# ----------------------------------------------------------------------------
# Filled layouts
# ----------------------------------------------------------------------------

# The output is renamed only when every filled layer lies in the kit's global range.
$(FILL_OUT)/mbf_beam/filled.gds: $(FILL_IN)/mbf_beam/final.gds $(FILL_IN)/mbf_beam/final.def $(FILL_SCRIPT)
	@mkdir -p $(@D)
	$(FILL_PYTHON) $(FILL_SCRIPT) --gds $< --def $(FILL_IN)/mbf_beam/final.def --lefs $(FILL_SRAM_LEF) \
	  --layers $(FILL_LAYERS_mbf_beam) --threads $(FILL_THREADS) --out $@.new > $(@D)/fill.log 2>&1 \
	  || (tail -5 $(@D)/fill.log; exit 1)
	mv $@.new $@

# The top takes the partition's own fill and keeps its own out of the partitions
$(FILL_OUT)/mbf_top/filled.gds: $(FILL_IN)/mbf_top/final.gds $(FILL_IN)/mbf_top/final.def $(FILL_IN)/mbf_beam/mbf_beam.lef \
                                $(FILL_OUT)/mbf_beam/filled.gds $(FILL_SCRIPT)
	@mkdir -p $(@D)
	$(FILL_PYTHON) $(FILL_SCRIPT) --gds $< --def $(FILL_IN)/mbf_top/final.def \
	  --lefs $(FILL_SRAM_LEF) $(FILL_IN)/mbf_beam/mbf_beam.lef --fill-from $(FILL_OUT)/mbf_beam/filled.gds \
	  --layers $(FILL_LAYERS_mbf_top) --threads $(FILL_THREADS) --out $@.new > $(@D)/fill.log 2>&1 \
	  || (tail -5 $(@D)/fill.log; exit 1)
	mv $@.new $@

fill-mbf_beam: $(FILL_OUT)/mbf_beam/filled.gds
fill-mbf_top: $(FILL_OUT)/mbf_top/filled.gds

# ----------------------------------------------------------------------------
# Bad case
# ----------------------------------------------------------------------------

# A die whose Metal2 is drawn too dense and whose Metal3 is blocked too widely must stop the fill
FILL_BAD := $(FILL_OUT)/fill_bad
fill-bad: $(FILL_SCRIPT) tests/cases/gen_bad_density.py
	@mkdir -p $(FILL_BAD)
	$(FILL_PYTHON) tests/cases/gen_bad_density.py $(FILL_BAD)
	@if $(FILL_PYTHON) $(FILL_SCRIPT) --gds $(FILL_BAD)/bad_density.gds --def $(FILL_BAD)/bad_density.def \
	      --layers Metal1 Metal2 Metal3 --out $(FILL_BAD)/filled.gds > $(FILL_BAD)/fill.log 2>&1; then \
	  cat $(FILL_BAD)/fill.log; echo "fill passed a die that cannot meet the kit's density"; exit 1; fi
	@for layer in Metal2 Metal3; do grep -q "outside the kit's range:.* $$layer [0-9.]*%" $(FILL_BAD)/fill.log \
	    || { cat $(FILL_BAD)/fill.log; echo "fill did not name $$layer"; exit 1; }; done
	@if grep -q "outside the kit's range:.* Metal1 " $(FILL_BAD)/fill.log; then \
	  cat $(FILL_BAD)/fill.log; echo "fill failed Metal1, which the bad case leaves free"; exit 1; fi
	@echo "fill-bad: the fill stops on Metal2 and Metal3 of the bad case"

.PHONY: fill-mbf_beam fill-mbf_top fill-bad
