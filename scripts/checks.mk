# ============================================================================
# checks.mk : netlist checks and the row wrap run
# ============================================================================

PYTHON             ?= python3
SIM_RUN            ?= tools/sim_run.sh
NETLIST_CHECKS_DIR := build/checks

# Netlists and sources of the release (RELEASE_* in the Makefile). The
# partition's ECO adds no flop, so its chains are those stitched at release 1.2.
SCAN_BEAM_NETLIST ?= $(RELEASE_BEAM)/final.v
SCAN_TOP_NETLIST  ?= build/mbf_top/final.v
SCAN_BEAM_CHAINS  ?= $(RELEASE_BEAM)/scan_chains.rpt
SCAN_TOP_CHAINS   ?= build/mbf_top/scan_chains.rpt

FOUR_STATE_TOP_NETLIST  ?= build/mbf_top/synth.v
FOUR_STATE_BEAM_NETLIST ?= $(RELEASE_BEAM)/final.v
FOUR_STATE_DESIGN       ?= $(RELEASE_DESIGN)

BIST_TOP_NETLIST  ?= build/mbf_top/final.v
BIST_BEAM_NETLIST ?= $(RELEASE_BEAM)/final.v
BIST_DESIGN       ?= $(RELEASE_DESIGN)
BIST_CONFIG       ?= signoff/$(RELEASE_TOP_RUN).toml
BIST_JOBS         ?= 1

.PHONY: check-scan check-four-state check-bist-netlist check-scan-bad check-four-state-bad check-bist-netlist-bad
.PHONY: check-row-wrap check-row-wrap-bad

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check-scan:
	@mkdir -p $(NETLIST_CHECKS_DIR)
	@$(PYTHON) scripts/check_scan.py --sim $(SIM_RUN) --out $(NETLIST_CHECKS_DIR)/scan \
	    --beam-netlist $(SCAN_BEAM_NETLIST) --top-netlist $(SCAN_TOP_NETLIST) \
	    --beam-chains $(SCAN_BEAM_CHAINS) --top-chains $(SCAN_TOP_CHAINS) > $(NETLIST_CHECKS_DIR)/scan.rpt; \
	  status=$$?; cat $(NETLIST_CHECKS_DIR)/scan.rpt; exit $$status

check-four-state: $(RELEASE_SOURCE_FILES)
	@mkdir -p $(NETLIST_CHECKS_DIR)
	@$(PYTHON) scripts/check_four_state.py --sim $(SIM_RUN) --out $(NETLIST_CHECKS_DIR)/four_state --design $(FOUR_STATE_DESIGN) \
	    --top-netlist $(FOUR_STATE_TOP_NETLIST) --beam-netlist $(FOUR_STATE_BEAM_NETLIST) \
	    > $(NETLIST_CHECKS_DIR)/four_state.rpt; \
	  status=$$?; cat $(NETLIST_CHECKS_DIR)/four_state.rpt; exit $$status

check-bist-netlist: $(RELEASE_SOURCE_FILES)
	@mkdir -p $(NETLIST_CHECKS_DIR)
	@$(PYTHON) scripts/check_bist_faults.py --sim $(SIM_RUN) --out $(NETLIST_CHECKS_DIR)/bist_netlist --jobs $(BIST_JOBS) \
	    --config $(BIST_CONFIG) --design $(BIST_DESIGN) --top-netlist $(BIST_TOP_NETLIST) --beam-netlist $(BIST_BEAM_NETLIST) \
	    > $(NETLIST_CHECKS_DIR)/bist_netlist.rpt 2>&1; \
	  status=$$?; cat $(NETLIST_CHECKS_DIR)/bist_netlist.rpt; exit $$status

# The row wrap run of the second testbench on the release's RTL, built as the
# sign-off command builds its benches. It takes about a minute, too long for
# the extra benches that every mutant repeats. The file names are the frozen
# RTL's, found under the release's sources.
ROW_WRAP_DIR    := $(NETLIST_CHECKS_DIR)/row_wrap
ROW_WRAP_PATCH  := tests/cases/bad_row_wrap_tag.patch
ROW_WRAP_JOBS   ?= 4
ROW_WRAP_RTL     = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
ROW_WRAP_MODELS  = $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
                   $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                   tests/power/sg13g2_slgcp_1.v

# Build and run on the sources given: $(call row_wrap_run,RTL_FILES,FOLDER)
row_wrap_run = verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT \
                 -Wno-ZERODLY -Wno-INITIALDLY +define+FUNCTIONAL --timescale 1ns/1ps --x-assign unique \
                 --x-initial unique -j $(ROW_WRAP_JOBS) -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --Mdir $(2)/obj \
                 --top-module mbf_inside_tb $(ROW_WRAP_MODELS) $(1) \
                 $(RELEASE_SOURCES)/tb/mbf_tb.sv $(RELEASE_SOURCES)/tb/mbf_inside_tb.sv \
                 > $(2)/build.log 2>&1 && \
               $(2)/obj/Vmbf_inside_tb +verilator+seed+1 +test=row_wrap > $(2)/run.log 2>&1

check-row-wrap: $(RELEASE_SOURCE_FILES)
	@rm -rf $(ROW_WRAP_DIR)/rtl && mkdir -p $(ROW_WRAP_DIR)/rtl
	@$(call row_wrap_run,$(addprefix $(RELEASE_SOURCES)/,$(ROW_WRAP_RTL)),$(ROW_WRAP_DIR)/rtl); \
	  status=$$?; \
	  if [ ! -s $(ROW_WRAP_DIR)/rtl/run.log ]; then tail -20 $(ROW_WRAP_DIR)/rtl/build.log; echo "check-row-wrap FAIL, no run"; exit 1; fi; \
	  grep -E "^(ERROR|BENCH|row wrap:)|walltime" $(ROW_WRAP_DIR)/rtl/run.log; \
	  if [ $$status -ne 0 ] || grep -q "BENCH FAIL" $(ROW_WRAP_DIR)/rtl/run.log || ! grep -q "^BENCH PASS" $(ROW_WRAP_DIR)/rtl/run.log; then \
	    echo "check-row-wrap FAIL, see $(ROW_WRAP_DIR)/rtl/run.log"; exit 1; fi
	@echo "check-row-wrap PASS"

# ----------------------------------------------------------------------------
# Bad cases
# ----------------------------------------------------------------------------

# Each planted scan defect must fail its own chain and leave the others passing
check-scan-bad:
	@mkdir -p $(NETLIST_CHECKS_DIR)/bad
	$(PYTHON) tests/cases/gen_bad_scan.py --netlist $(SCAN_BEAM_NETLIST) --chains $(SCAN_BEAM_CHAINS) \
	  --out $(NETLIST_CHECKS_DIR)/bad
	@if $(PYTHON) scripts/check_scan.py --sim $(SIM_RUN) --levels mbf_beam --out $(NETLIST_CHECKS_DIR)/scan-bad \
	      --beam-netlist $(NETLIST_CHECKS_DIR)/bad/bad_beam_final.v --beam-chains $(NETLIST_CHECKS_DIR)/bad/bad_beam_chains.rpt \
	      > $(NETLIST_CHECKS_DIR)/scan-bad.rpt 2>&1; then \
	  cat $(NETLIST_CHECKS_DIR)/scan-bad.rpt; echo "scan check passed a bad netlist"; exit 1; fi
	@cat $(NETLIST_CHECKS_DIR)/scan-bad.rpt
	@for chain in 1 3 5 7; do grep -q "^FAIL  mbf_beam  chain $$chain " $(NETLIST_CHECKS_DIR)/scan-bad.rpt || \
	  { echo "not caught: chain $$chain"; exit 1; }; done
	@for chain in 0 2 4 6; do grep -q "^PASS  mbf_beam  chain $$chain " $(NETLIST_CHECKS_DIR)/scan-bad.rpt || \
	  { echo "sound chain $$chain failed"; exit 1; }; done
	@echo "scan check rejects each defect of the bad case"

# Each register left without reset must show as an unknown output
check-four-state-bad:
	@mkdir -p $(NETLIST_CHECKS_DIR)/bad
	$(PYTHON) tests/cases/gen_bad_four_state.py --netlist $(FOUR_STATE_TOP_NETLIST) --out $(NETLIST_CHECKS_DIR)/bad
	@if $(PYTHON) scripts/check_four_state.py --sim $(SIM_RUN) --runs netlist --out $(NETLIST_CHECKS_DIR)/four_state-bad \
	      --top-netlist $(NETLIST_CHECKS_DIR)/bad/bad_top_synth.v --beam-netlist $(FOUR_STATE_BEAM_NETLIST) \
	      > $(NETLIST_CHECKS_DIR)/four_state-bad.rpt 2>&1; then \
	  cat $(NETLIST_CHECKS_DIR)/four_state-bad.rpt; echo "four-state check passed a bad netlist"; exit 1; fi
	@cat $(NETLIST_CHECKS_DIR)/four_state-bad.rpt
	@for output in jtag_tdo apb_pslverr; do grep -q "^FAIL  netlist  $$output " $(NETLIST_CHECKS_DIR)/four_state-bad.rpt || \
	  { echo "not caught: $$output"; exit 1; }; done
	@echo "four-state check rejects each defect of the bad case"

# A fail mask without the coupling fault's SRAM must fail its run on the fail bits, and a
# gate held open must fail the gate check
check-bist-netlist-bad: $(RELEASE_SOURCE_FILES)
	@mkdir -p $(NETLIST_CHECKS_DIR)/bad
	$(PYTHON) tests/cases/gen_bad_bist_fault.py --config $(BIST_CONFIG) --out $(NETLIST_CHECKS_DIR)/bad
	@if $(PYTHON) scripts/check_bist_faults.py --sim $(SIM_RUN) --out $(NETLIST_CHECKS_DIR)/bist_netlist-bad \
	      --config $(NETLIST_CHECKS_DIR)/bad/bad_bist_fault.toml --design $(BIST_DESIGN) --tests bist_fault \
	      --top-netlist $(BIST_TOP_NETLIST) --beam-netlist $(BIST_BEAM_NETLIST) \
	      > $(NETLIST_CHECKS_DIR)/bist_netlist-bad.rpt 2>&1; then \
	  cat $(NETLIST_CHECKS_DIR)/bist_netlist-bad.rpt; echo "BIST netlist check passed a wrong fail mask"; exit 1; fi
	@cat $(NETLIST_CHECKS_DIR)/bist_netlist-bad.rpt
	@grep -q "^FAIL  bist_fault_1 .*BIST fail bits [0-9a-f]*, expected" $(NETLIST_CHECKS_DIR)/bist_netlist-bad.rpt || \
	  { echo "not caught: wrong fail mask"; exit 1; }
	@echo "BIST netlist check rejects the wrong fail mask"
	$(PYTHON) tests/cases/gen_bad_gate_netlist.py --netlist $(BIST_BEAM_NETLIST) --out $(NETLIST_CHECKS_DIR)/bad/bad_gate_beam.v
	@if $(PYTHON) scripts/check_bist_faults.py --sim $(SIM_RUN) --out $(NETLIST_CHECKS_DIR)/bist_netlist-gate --tests bist_fault \
	      --config $(BIST_CONFIG) --design $(BIST_DESIGN) --top-netlist $(BIST_TOP_NETLIST) \
	      --beam-netlist $(NETLIST_CHECKS_DIR)/bad/bad_gate_beam.v \
	      > $(NETLIST_CHECKS_DIR)/bist_netlist-gate.rpt 2>&1; then \
	  cat $(NETLIST_CHECKS_DIR)/bist_netlist-gate.rpt; echo "BIST netlist check passed a gate held open"; exit 1; fi
	@cat $(NETLIST_CHECKS_DIR)/bist_netlist-gate.rpt
	@grep -q "^FAIL  bist_fault_1 .*u_delay_en_gate.u_icg passed a clock edge with its enable low" $(NETLIST_CHECKS_DIR)/bist_netlist-gate.rpt || \
	  { echo "not caught: delay-line gate held open"; exit 1; }
	@echo "BIST netlist check rejects the gate held open"

# With row bit 9 left out of the staging tag compare, beam 1's entries of
# frame 0 pass for those of frame 32, and its first samples there are wrong
check-row-wrap-bad: $(RELEASE_SOURCE_FILES)
	@rm -rf $(ROW_WRAP_DIR)/bad && mkdir -p $(ROW_WRAP_DIR)/bad
	cp -r $(RELEASE_SOURCES)/rtl $(ROW_WRAP_DIR)/bad/rtl
	patch -s -p1 -d $(ROW_WRAP_DIR)/bad < $(ROW_WRAP_PATCH)
	@if $(call row_wrap_run,$(addprefix $(ROW_WRAP_DIR)/bad/,$(ROW_WRAP_RTL)),$(ROW_WRAP_DIR)/bad); then \
	  grep -E "^(ERROR|BENCH)" $(ROW_WRAP_DIR)/bad/run.log; echo "row wrap run passed the bad RTL"; exit 1; fi
	@[ -s $(ROW_WRAP_DIR)/bad/run.log ] || { tail -20 $(ROW_WRAP_DIR)/bad/build.log; echo "not caught: no run"; exit 1; }
	@grep -E "^(ERROR|BENCH)" $(ROW_WRAP_DIR)/bad/run.log | head -5
	@grep -q "^ERROR .* beam 1 line 1 x [0-9]* frame 32: sample" $(ROW_WRAP_DIR)/bad/run.log || \
	  { echo "not caught: stale staged words of frame 0 in beam 1's line 1 of frame 32"; exit 1; }
	@echo "row wrap run rejects the staging tag compare without row bit 9"
