# ============================================================================
# checks.mk : scan shift, four-state and BIST checks of the netlists
# ============================================================================

PYTHON             ?= python3
SIM_RUN            ?= tools/sim_run.sh
NETLIST_CHECKS_DIR := build/checks

SCAN_BEAM_NETLIST ?= build/mbf_beam/final.v
SCAN_TOP_NETLIST  ?= build/mbf_top/final.v
SCAN_BEAM_CHAINS  ?= build/mbf_beam/scan_chains.rpt
SCAN_TOP_CHAINS   ?= build/mbf_top/scan_chains.rpt

FOUR_STATE_TOP_NETLIST  ?= build/mbf_top/synth.v
FOUR_STATE_BEAM_NETLIST ?= build/mbf_beam/final.v

BIST_TOP_NETLIST  ?= build/mbf_top/final.v
BIST_BEAM_NETLIST ?= build/mbf_beam/final.v
BIST_JOBS         ?= 1

.PHONY: check-scan check-four-state check-bist-netlist check-scan-bad check-four-state-bad check-bist-netlist-bad

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check-scan:
	@mkdir -p $(NETLIST_CHECKS_DIR)
	@$(PYTHON) scripts/check_scan.py --sim $(SIM_RUN) --out $(NETLIST_CHECKS_DIR)/scan \
	    --beam-netlist $(SCAN_BEAM_NETLIST) --top-netlist $(SCAN_TOP_NETLIST) \
	    --beam-chains $(SCAN_BEAM_CHAINS) --top-chains $(SCAN_TOP_CHAINS) > $(NETLIST_CHECKS_DIR)/scan.rpt; \
	  status=$$?; cat $(NETLIST_CHECKS_DIR)/scan.rpt; exit $$status

check-four-state:
	@mkdir -p $(NETLIST_CHECKS_DIR)
	@$(PYTHON) scripts/check_four_state.py --sim $(SIM_RUN) --out $(NETLIST_CHECKS_DIR)/four_state \
	    --top-netlist $(FOUR_STATE_TOP_NETLIST) --beam-netlist $(FOUR_STATE_BEAM_NETLIST) \
	    > $(NETLIST_CHECKS_DIR)/four_state.rpt; \
	  status=$$?; cat $(NETLIST_CHECKS_DIR)/four_state.rpt; exit $$status

check-bist-netlist:
	@mkdir -p $(NETLIST_CHECKS_DIR)
	@$(PYTHON) scripts/check_bist_faults.py --sim $(SIM_RUN) --out $(NETLIST_CHECKS_DIR)/bist_netlist --jobs $(BIST_JOBS) \
	    --top-netlist $(BIST_TOP_NETLIST) --beam-netlist $(BIST_BEAM_NETLIST) > $(NETLIST_CHECKS_DIR)/bist_netlist.rpt 2>&1; \
	  status=$$?; cat $(NETLIST_CHECKS_DIR)/bist_netlist.rpt; exit $$status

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
check-bist-netlist-bad:
	@mkdir -p $(NETLIST_CHECKS_DIR)/bad
	$(PYTHON) tests/cases/gen_bad_bist_fault.py --out $(NETLIST_CHECKS_DIR)/bad
	@if $(PYTHON) scripts/check_bist_faults.py --sim $(SIM_RUN) --out $(NETLIST_CHECKS_DIR)/bist_netlist-bad \
	      --config $(NETLIST_CHECKS_DIR)/bad/bad_bist_fault.toml --tests bist_fault \
	      --top-netlist $(BIST_TOP_NETLIST) --beam-netlist $(BIST_BEAM_NETLIST) \
	      > $(NETLIST_CHECKS_DIR)/bist_netlist-bad.rpt 2>&1; then \
	  cat $(NETLIST_CHECKS_DIR)/bist_netlist-bad.rpt; echo "BIST netlist check passed a wrong fail mask"; exit 1; fi
	@cat $(NETLIST_CHECKS_DIR)/bist_netlist-bad.rpt
	@grep -q "^FAIL  bist_fault_1 .*BIST fail bits [0-9a-f]*, expected" $(NETLIST_CHECKS_DIR)/bist_netlist-bad.rpt || \
	  { echo "not caught: wrong fail mask"; exit 1; }
	@echo "BIST netlist check rejects the wrong fail mask"
	$(PYTHON) tests/cases/gen_bad_gate_netlist.py --netlist $(BIST_BEAM_NETLIST) --out $(NETLIST_CHECKS_DIR)/bad/bad_gate_beam.v
	@if $(PYTHON) scripts/check_bist_faults.py --sim $(SIM_RUN) --out $(NETLIST_CHECKS_DIR)/bist_netlist-gate --tests bist_fault \
	      --top-netlist $(BIST_TOP_NETLIST) --beam-netlist $(NETLIST_CHECKS_DIR)/bad/bad_gate_beam.v \
	      > $(NETLIST_CHECKS_DIR)/bist_netlist-gate.rpt 2>&1; then \
	  cat $(NETLIST_CHECKS_DIR)/bist_netlist-gate.rpt; echo "BIST netlist check passed a gate held open"; exit 1; fi
	@cat $(NETLIST_CHECKS_DIR)/bist_netlist-gate.rpt
	@grep -q "^FAIL  bist_fault_1 .*u_delay_en_gate.u_icg passed a clock edge with its enable low" $(NETLIST_CHECKS_DIR)/bist_netlist-gate.rpt || \
	  { echo "not caught: delay-line gate held open"; exit 1; }
	@echo "BIST netlist check rejects the gate held open"
