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

.PHONY: fill-mbf_beam fill-mbf_top
