# ============================================================================
# checks.mk : netlist checks and the long RTL runs
# ============================================================================

PYTHON             ?= python3
SIM_RUN            ?= tools/sim_run.sh
NETLIST_CHECKS_DIR := build/checks

# Netlists and sources of the release (RELEASE_* in the Makefile)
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
.PHONY: check-row-wrap check-row-wrap-bad check-beam-wrap check-beam-wrap-bad check-beam-wrap-early
.PHONY: check-beam-feeds check-beam-feeds-bad check-row-switch check-port-faults check-port-faults-bad
.PHONY: check-switch-latency
.PHONY: check-sram-fills check-sram-fills-bad check-reset-seeds check-reset-seeds-bad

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

# The long runs test the release's RTL and testbench. Their bad cases take
# the same testbench with a planted patch on the RTL.
RELEASE_RTL    = $(addprefix $(RELEASE_SOURCES)/,$(ROW_WRAP_RTL))
RELEASE_BENCH  = $(RELEASE_SOURCES)/tb/mbf_tb.sv $(RELEASE_SOURCES)/tb/mbf_inside_tb.sv

# The row wrap run of the second testbench on the RTL, built as the sign-off
# command builds its benches. It takes about a minute, too long for the
# extra benches that every mutant repeats.
ROW_WRAP_DIR    := $(NETLIST_CHECKS_DIR)/row_wrap
ROW_WRAP_PATCH  := tests/cases/bad_row_wrap_release.patch
ROW_WRAP_JOBS   ?= 4
ROW_WRAP_RTL     = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
ROW_WRAP_MODELS  = $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
                   $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                   tests/power/sg13g2_slgcp_1.v

# Build of the second testbench on the sources given: $(call inside_build,RTL_FILES,FOLDER[,DEFINES])
inside_build = verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT \
                 -Wno-ZERODLY -Wno-INITIALDLY +define+FUNCTIONAL $(3) --timescale 1ns/1ps --x-assign unique \
                 --x-initial unique -j $(ROW_WRAP_JOBS) -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --Mdir $(2)/obj \
                 --top-module mbf_inside_tb $(ROW_WRAP_MODELS) $(1) $(RELEASE_BENCH) \
                 > $(2)/build.log 2>&1

# Build and run on the sources given: $(call row_wrap_run,RTL_FILES,FOLDER)
row_wrap_run = $(call inside_build,$(1),$(2)) && \
               $(2)/obj/Vmbf_inside_tb +verilator+seed+1 +test=row_wrap > $(2)/run.log 2>&1

check-row-wrap:
	@rm -rf $(ROW_WRAP_DIR)/rtl && mkdir -p $(ROW_WRAP_DIR)/rtl
	@$(call row_wrap_run,$(RELEASE_RTL),$(ROW_WRAP_DIR)/rtl); \
	  status=$$?; \
	  if [ ! -s $(ROW_WRAP_DIR)/rtl/run.log ]; then tail -20 $(ROW_WRAP_DIR)/rtl/build.log; echo "check-row-wrap FAIL, no run"; exit 1; fi; \
	  grep -E "^(ERROR|BENCH|row wrap:)|walltime" $(ROW_WRAP_DIR)/rtl/run.log; \
	  if [ $$status -ne 0 ] || grep -q "BENCH FAIL" $(ROW_WRAP_DIR)/rtl/run.log || ! grep -q "^BENCH PASS" $(ROW_WRAP_DIR)/rtl/run.log; then \
	    echo "check-row-wrap FAIL, see $(ROW_WRAP_DIR)/rtl/run.log"; exit 1; fi
	@echo "check-row-wrap PASS"

# Beam 1 off for 65,536 rows of video at full rate and on again at the line
# where it stopped, in the testbench alone, which runs the 292 ms in about
# 90 s. The simulator starts every SRAM unknown, and the power runs'
# start words take their place.
BEAM_WRAP_DIR   := $(NETLIST_CHECKS_DIR)/beam_wrap
BEAM_WRAP_FILES  = +define+FUNCTIONAL $(ROW_WRAP_MODELS) tests/power/sram_fill.sv

# Argument file of one run of the testbench: $(call bench_args,RTL_FILES,FILE,PLUSARGS)
bench_args = mkdir -p $(dir $(2)) && printf '%s\n' $(BEAM_WRAP_FILES) $(1) $(RELEASE_SOURCES)/tb/mbf_tb.sv $(3) > $(2)

# Run and require a pass: $(call beam_wrap_pass,FOLDER,PLUSARGS,NAME)
define beam_wrap_pass
	@rm -rf $(1) && $(call bench_args,$(RELEASE_RTL),$(1)/run.args,+test=beam_wrap $(2))
	@$(SIM_RUN) rtl mbf_tb $(1)/run.args $(1)/run.log; \
	  status=$$?; \
	  grep -E "^(ERROR|BENCH|beam wrap:)" $(1)/run.log | head -20; \
	  if [ $$status -ne 0 ] || ! grep -q "^BENCH PASS" $(1)/run.log; then echo "$(3) FAIL, see $(1)/run.log"; exit 1; fi
	@echo "$(3) PASS"
endef

check-beam-wrap:
	$(call beam_wrap_pass,$(BEAM_WRAP_DIR)/rtl,,check-beam-wrap)

# The lines of the gap end at x = 2044. A line may stop early (interface,
# section 2.2), and its staged words must still be released.
check-beam-wrap-early:
	$(call beam_wrap_pass,$(BEAM_WRAP_DIR)/early,+off_end=2044,check-beam-wrap-early)

# Beam 1 stays fed through the gap: one position a line with every emitter
# on (sparse), lines from x = 0 to 1 (short) and full lines with red alone
# (red). In the mark feed its last line on before the gap is one position
# after a line off. Nothing but a release keeps its entries of frame 0 from
# being met again (findings D6 and G2).
BEAM_FEEDS_DIR := $(BEAM_WRAP_DIR)/feeds
BEAM_FEEDS     ?= sparse short red mark

check-beam-feeds:
	@rm -rf $(BEAM_FEEDS_DIR) && mkdir -p $(BEAM_FEEDS_DIR)
	@for feed in $(BEAM_FEEDS); do \
	  $(call bench_args,$(RELEASE_RTL),$(BEAM_FEEDS_DIR)/$$feed.args,+test=beam_wrap +gap_feed=$$feed); \
	  echo $$feed; done | \
	  xargs -P 2 -I FEED sh -c '$(SIM_RUN) rtl mbf_tb $(BEAM_FEEDS_DIR)/FEED.args $(BEAM_FEEDS_DIR)/FEED.log; \
	    if grep -q "^BENCH PASS" $(BEAM_FEEDS_DIR)/FEED.log; then echo "PASS  FEED"; else echo "FAIL  FEED"; fi' | \
	  sort > $(BEAM_FEEDS_DIR)/summary.rpt
	@cat $(BEAM_FEEDS_DIR)/summary.rpt
	@grep -h -E "^ERROR|beam wrap:" $(BEAM_FEEDS_DIR)/*.log | head -20
	@count=$$(grep -c "^PASS" $(BEAM_FEEDS_DIR)/summary.rpt); \
	  if [ "$$count" -ne $(words $(BEAM_FEEDS)) ]; then echo "check-beam-feeds FAIL, $$count of $(words $(BEAM_FEEDS)) feeds passed"; exit 1; fi
	@echo "check-beam-feeds PASS"

# Row switches at the uncontended latency: beam 0 alone on four grids, every
# position held to 15 cycles
ROW_SWITCH_DIR := $(NETLIST_CHECKS_DIR)/row_switch

check-row-switch:
	@rm -rf $(ROW_SWITCH_DIR) && $(call bench_args,$(RELEASE_RTL),$(ROW_SWITCH_DIR)/run.args,+test=row_switch)
	@$(SIM_RUN) rtl mbf_tb $(ROW_SWITCH_DIR)/run.args $(ROW_SWITCH_DIR)/run.log; \
	  status=$$?; \
	  grep -E "^(ERROR|BENCH)" $(ROW_SWITCH_DIR)/run.log | head -10; \
	  if [ $$status -ne 0 ] || ! grep -q "^BENCH PASS" $(ROW_SWITCH_DIR)/run.log; then \
	    echo "check-row-switch FAIL, see $(ROW_SWITCH_DIR)/run.log"; exit 1; fi
	@echo "check-row-switch PASS"

# Runs of the second testbench that force signals inside the design, so they
# run here on the RTL and not in the sign-off command's mutant draws, whose
# designs are flat: the row floor across the 16-bit wrap (floor_wrap) and
# presetn while the core reads the APB command fields (apb_reset). Their bad
# cases order the floor's rows as unsigned numbers and clear the command
# fields with presetn.
PORT_FAULTS_DIR  := $(NETLIST_CHECKS_DIR)/port_faults
PORT_FAULTS_RUNS := floor_wrap apb_reset
PORT_FAULTS_BAD  := tests/cases/bad_floor_order.patch:floor_wrap tests/cases/bad_apb_field_reset.patch:apb_reset

check-port-faults:
	@rm -rf $(PORT_FAULTS_DIR)/rtl && mkdir -p $(PORT_FAULTS_DIR)/rtl
	@$(call inside_build,$(RELEASE_RTL),$(PORT_FAULTS_DIR)/rtl,+define+MBF_FORCED_RUNS) || \
	  { tail -20 $(PORT_FAULTS_DIR)/rtl/build.log; echo "check-port-faults FAIL, no build"; exit 1; }
	@status=0; for run in $(PORT_FAULTS_RUNS); do \
	  $(PORT_FAULTS_DIR)/rtl/obj/Vmbf_inside_tb +verilator+seed+1 +test=$$run > $(PORT_FAULTS_DIR)/rtl/$$run.log 2>&1; \
	  grep -E "^(ERROR|BENCH)" $(PORT_FAULTS_DIR)/rtl/$$run.log | head -5; \
	  grep -q "^BENCH PASS" $(PORT_FAULTS_DIR)/rtl/$$run.log || status=1; done; \
	  if [ $$status -ne 0 ]; then echo "check-port-faults FAIL, see $(PORT_FAULTS_DIR)/rtl"; exit 1; fi
	@echo "check-port-faults PASS"

check-port-faults-bad:
	@rm -rf $(PORT_FAULTS_DIR)/bad && mkdir -p $(PORT_FAULTS_DIR)/bad
	@for case in $(PORT_FAULTS_BAD); do patch=$${case%%:*}; folder=$(PORT_FAULTS_DIR)/bad/$$(basename $$patch .patch); \
	  mkdir -p $$folder && cp -r rtl $$folder/rtl && patch -s -p1 -d $$folder < $$patch || exit 1; done
	@for case in $(PORT_FAULTS_BAD); do patch=$${case%%:*}; run=$${case##*:}; folder=$(PORT_FAULTS_DIR)/bad/$$(basename $$patch .patch); \
	  ( $(call inside_build,$(addprefix $$folder/,$(ROW_WRAP_RTL)),$$folder,+define+MBF_FORCED_RUNS) && \
	    $$folder/obj/Vmbf_inside_tb +verilator+seed+1 +test=$$run > $$folder/run.log 2>&1 ) & \
	done; wait
	@for case in $(PORT_FAULTS_BAD); do patch=$${case%%:*}; run=$${case##*:}; name=$$(basename $$patch .patch); \
	  folder=$(PORT_FAULTS_DIR)/bad/$$name; \
	  [ -s $$folder/run.log ] || { tail -20 $$folder/build.log; echo "$$name: no run"; exit 1; }; \
	  grep -E "^(ERROR|BENCH)" $$folder/run.log | head -3; \
	  if grep -q "^BENCH PASS" $$folder/run.log; then echo "$$name: $$run passed the planted fault"; exit 1; fi; \
	  grep -q "^ERROR .*\[$$run\]" $$folder/run.log || { echo "$$name: not caught by $$run"; exit 1; }; \
	done
	@echo "floor_wrap and apb_reset reject the unsigned floor order and the cleared command fields"

# Row switches on random grids within the calibration limits: beam 0 alone on
# twelve grids of gen_switch_grids.py at grid shifts 0 and 1, every position
# held to the specification's limit of 18 cycles
SWITCH_LATENCY_DIR    := $(NETLIST_CHECKS_DIR)/switch_latency
SWITCH_LATENCY_GRIDS  ?= 12
SWITCH_LATENCY_LIMIT  := 18

check-switch-latency:
	@rm -rf $(SWITCH_LATENCY_DIR) && mkdir -p $(SWITCH_LATENCY_DIR)
	$(PYTHON) tests/cases/gen_switch_grids.py $(SWITCH_LATENCY_DIR) $(SWITCH_LATENCY_GRIDS)
	@for index in $$(seq 0 $$(( $(SWITCH_LATENCY_GRIDS) - 1 ))); do for shift in 0 1; do \
	  name=q$${index}_$$shift; \
	  $(call bench_args,$(RELEASE_RTL),$(SWITCH_LATENCY_DIR)/$$name.args,+test=switch_file \
	    +grid_file=$(SWITCH_LATENCY_DIR)/grid_q$$index.hex +shift=$$shift +latency_limit=$(SWITCH_LATENCY_LIMIT)); \
	  echo $$name; done; done | \
	  xargs -P 4 -I RUN sh -c 'SIM_THREADS=1 $(SIM_RUN) rtl mbf_tb $(SWITCH_LATENCY_DIR)/RUN.args $(SWITCH_LATENCY_DIR)/RUN.log; \
	    worst=$$(sed -n "s/^row switch grid file: worst latency \(.*\)/\1/p" $(SWITCH_LATENCY_DIR)/RUN.log); \
	    if grep -q "^BENCH PASS" $(SWITCH_LATENCY_DIR)/RUN.log; then echo "PASS  RUN  $$worst"; else echo "FAIL  RUN  $$worst"; fi' | \
	  sort -V > $(SWITCH_LATENCY_DIR)/summary.rpt
	@cat $(SWITCH_LATENCY_DIR)/summary.rpt
	@grep -h "^ERROR" $(SWITCH_LATENCY_DIR)/*.log | head -5
	@count=$$(grep -c "^PASS" $(SWITCH_LATENCY_DIR)/summary.rpt); expected=$$(( 2 * $(SWITCH_LATENCY_GRIDS) )); \
	  echo "$$count of $$expected runs within $(SWITCH_LATENCY_LIMIT) cycles"; \
	  if [ "$$count" -ne "$$expected" ]; then echo "check-switch-latency FAIL"; exit 1; fi
	@echo "check-switch-latency PASS"

# Samples after a grid load must not depend on what the grids held at power
# up. The runs whose video starts before or during the grid load are made
# from two more sets of SRAM start words than the power runs' own.
SRAM_FILLS_DIR   := $(NETLIST_CHECKS_DIR)/sram_fills
SRAM_FILLS_SEEDS ?= 1 2
SRAM_FILLS_RUNS  := workload partial partial:+pattern=beams23 idle latency edges limits enables \
                    backpressure:+seed=7 resets reset_all:+seed=5 bist orders order_errors jumps
SRAM_FILLS_BAD   := tests/cases/bad_grid_cache_write.patch

# Every run from every seed, two at a time: $(call sram_fills,RTL_FILES,FOLDER)
sram_fills = for seed in $(SRAM_FILLS_SEEDS); do for run in $(SRAM_FILLS_RUNS); do \
               name=$${run%%:*}$$(echo "$$run" | sed -n 's/.*+pattern=\(.*\)/_\1/p')_fill$$seed; \
               plusargs="+test=$$(echo "$$run" | tr ':' ' ') +sram_fill=$$seed"; \
               $(call bench_args,$(1),$(2)/$$name.args,$$plusargs); \
               echo "$$name"; done; done | \
             xargs -P 2 -I RUN sh -c '$(SIM_RUN) rtl mbf_tb $(2)/RUN.args $(2)/RUN.log; \
               if grep -q "^BENCH PASS" $(2)/RUN.log; then echo "PASS  RUN"; else echo "FAIL  RUN"; fi' \
             | sort > $(2)/summary.rpt

check-sram-fills:
	@rm -rf $(SRAM_FILLS_DIR)/rtl && mkdir -p $(SRAM_FILLS_DIR)/rtl
	@$(call sram_fills,$(RELEASE_RTL),$(SRAM_FILLS_DIR)/rtl)
	@cat $(SRAM_FILLS_DIR)/rtl/summary.rpt
	@grep -h "^ERROR" $(SRAM_FILLS_DIR)/rtl/*.log | head -10
	@count=$$(grep -c "^PASS" $(SRAM_FILLS_DIR)/rtl/summary.rpt); \
	  expected=$$(( $(words $(SRAM_FILLS_SEEDS)) * $(words $(SRAM_FILLS_RUNS)) )); \
	  if [ "$$count" -ne "$$expected" ]; then echo "check-sram-fills FAIL, $$count of $$expected runs passed"; exit 1; fi
	@echo "check-sram-fills PASS"

# Resets from a random start. The reset_all and resets runs are made from
# every seed under the main testbench, and under the second testbench's
# assertions with the start value of every register drawn from the same seed.
RESET_SEEDS_DIR  := $(NETLIST_CHECKS_DIR)/reset_seeds
RESET_SEEDS      ?= $(shell seq 1 24)
RESET_SEEDS_RUNS := reset_all resets
RESET_SEEDS_JOBS ?= 4

# Every run from every seed: $(call reset_seeds,RTL_FILES,FOLDER)
define reset_seeds
	@rm -rf $(2) && mkdir -p $(2)/main $(2)/inside
	@for seed in $(RESET_SEEDS); do for run in $(RESET_SEEDS_RUNS); do \
	  $(call bench_args,$(1),$(2)/main/$${run}_$$seed.args,+test=$$run +seed=$$seed); \
	  echo "$${run}_$$seed"; done; done | \
	  xargs -P $(RESET_SEEDS_JOBS) -I RUN sh -c 'SIM_THREADS=1 $(SIM_RUN) rtl mbf_tb $(2)/main/RUN.args $(2)/main/RUN.log; \
	    if grep -q "^BENCH PASS" $(2)/main/RUN.log; then echo "PASS  main    RUN"; else echo "FAIL  main    RUN"; fi' \
	  > $(2)/summary.rpt
	@$(call inside_build,$(1),$(2)/inside) || { tail -20 $(2)/inside/build.log; echo "FAIL  inside  build" >> $(2)/summary.rpt; }
	@if [ -x $(2)/inside/obj/Vmbf_inside_tb ]; then \
	  for seed in $(RESET_SEEDS); do for run in $(RESET_SEEDS_RUNS); do echo "$$run $$seed"; done; done | \
	  xargs -P $(RESET_SEEDS_JOBS) -n 2 sh -c '$(2)/inside/obj/Vmbf_inside_tb +verilator+seed+$$1 +test=$$0 +seed=$$1 \
	      > $(2)/inside/$${0}_$$1.log 2>&1; \
	    if grep -q "^BENCH PASS" $(2)/inside/$${0}_$$1.log; then echo "PASS  inside  $${0}_$$1"; else echo "FAIL  inside  $${0}_$$1"; fi' \
	  >> $(2)/summary.rpt; fi
	@sort -o $(2)/summary.rpt $(2)/summary.rpt
endef

check-reset-seeds:
	$(call reset_seeds,$(RELEASE_RTL),$(RESET_SEEDS_DIR)/rtl)
	@grep -v "^PASS" $(RESET_SEEDS_DIR)/rtl/summary.rpt || true
	@grep -h "^ERROR" $(RESET_SEEDS_DIR)/rtl/main/*.log $(RESET_SEEDS_DIR)/rtl/inside/*.log 2>/dev/null | head -10
	@count=$$(grep -c "^PASS" $(RESET_SEEDS_DIR)/rtl/summary.rpt); \
	  expected=$$(( 2 * $(words $(RESET_SEEDS)) * $(words $(RESET_SEEDS_RUNS)) )); \
	  echo "$$count of $$expected reset runs passed"; \
	  if [ "$$count" -ne "$$expected" ]; then echo "check-reset-seeds FAIL"; exit 1; fi
	@echo "check-reset-seeds PASS"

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

# With the release tied off, beam 1 keeps its entries of frame 0 through the
# gap, and with row bit 9 left out of the staging tag compare they pass for
# those of frame 32, so its first samples there are wrong
check-row-wrap-bad:
	@rm -rf $(ROW_WRAP_DIR)/bad && mkdir -p $(ROW_WRAP_DIR)/bad
	cp -r rtl $(ROW_WRAP_DIR)/bad/rtl
	patch -s -p1 -d $(ROW_WRAP_DIR)/bad < $(ROW_WRAP_PATCH)
	@if $(call row_wrap_run,$(addprefix $(ROW_WRAP_DIR)/bad/,$(ROW_WRAP_RTL)),$(ROW_WRAP_DIR)/bad); then \
	  grep -E "^(ERROR|BENCH)" $(ROW_WRAP_DIR)/bad/run.log; echo "row wrap run passed the bad RTL"; exit 1; fi
	@[ -s $(ROW_WRAP_DIR)/bad/run.log ] || { tail -20 $(ROW_WRAP_DIR)/bad/build.log; echo "not caught: no run"; exit 1; }
	@grep -E "^(ERROR|BENCH)" $(ROW_WRAP_DIR)/bad/run.log | head -5
	@grep -q "^ERROR .* beam 1 line 1 x [0-9]* frame 32: sample" $(ROW_WRAP_DIR)/bad/run.log || \
	  { echo "not caught: stale staged words of frame 0 in beam 1's line 1 of frame 32"; exit 1; }
	@echo "row wrap run rejects entries kept through the gap and a tag compare without row bit 9"

# With both releases tied off (the one after lines with every emitter off and
# the one behind the row floor), beam 1's first samples after the gap take
# the words of frame 0
BEAM_WRAP_BAD := tests/cases/bad_gap_release.patch

check-beam-wrap-bad:
	@rm -rf $(BEAM_WRAP_DIR)/bad && mkdir -p $(BEAM_WRAP_DIR)/bad
	cp -r rtl $(BEAM_WRAP_DIR)/bad/rtl
	patch -s -p1 -d $(BEAM_WRAP_DIR)/bad < $(BEAM_WRAP_BAD)
	@$(call bench_args,$(addprefix $(BEAM_WRAP_DIR)/bad/,$(ROW_WRAP_RTL)),$(BEAM_WRAP_DIR)/bad/run.args,+test=beam_wrap)
	@if $(SIM_RUN) rtl mbf_tb $(BEAM_WRAP_DIR)/bad/run.args $(BEAM_WRAP_DIR)/bad/run.log && \
	    grep -q "^BENCH PASS" $(BEAM_WRAP_DIR)/bad/run.log; then \
	  echo "beam wrap run passed the RTL with both releases tied off"; exit 1; fi
	@grep -E "^(ERROR|BENCH)" $(BEAM_WRAP_DIR)/bad/run.log | head -5
	@grep -q "^ERROR .* beam 1 line 1 x [0-9]* frame 4096: sample" $(BEAM_WRAP_DIR)/bad/run.log || \
	  { echo "not caught: stale staged words of frame 0 in beam 1's line 1 of frame 4096"; exit 1; }
	@echo "beam wrap run rejects the RTL with both releases tied off"

# With the release behind the row floor tied off and the head's mark cleared
# after a marked position, beam 1 meets its entries of frame 0 in the sparse
# feed (line 1) and in the mark feed (line 5)
BEAM_FEEDS_BAD       := sparse:1 mark:5
BEAM_FEEDS_BAD_PATCH := tests/cases/bad_floor_release.patch

check-beam-feeds-bad:
	@rm -rf $(BEAM_FEEDS_DIR)-bad && mkdir -p $(BEAM_FEEDS_DIR)-bad
	cp -r rtl $(BEAM_FEEDS_DIR)-bad/rtl
	patch -s -p1 -d $(BEAM_FEEDS_DIR)-bad < $(BEAM_FEEDS_BAD_PATCH)
	@for case in $(BEAM_FEEDS_BAD); do feed=$${case%%:*}; \
	  $(call bench_args,$(addprefix $(BEAM_FEEDS_DIR)-bad/,$(ROW_WRAP_RTL)),$(BEAM_FEEDS_DIR)-bad/$$feed.args,+test=beam_wrap +gap_feed=$$feed); \
	  echo $$feed; done | \
	  xargs -P 2 -I FEED sh -c '$(SIM_RUN) rtl mbf_tb $(BEAM_FEEDS_DIR)-bad/FEED.args $(BEAM_FEEDS_DIR)-bad/FEED.log; true'
	@for case in $(BEAM_FEEDS_BAD); do feed=$${case%%:*}; line=$${case##*:}; log=$(BEAM_FEEDS_DIR)-bad/$$feed.log; \
	  grep -E "^(ERROR|BENCH)" $$log | head -3; \
	  if grep -q "^BENCH PASS" $$log; then echo "$$feed feed passed the planted fault"; exit 1; fi; \
	  grep -q "^ERROR .* beam 1 line $$line x [0-9]* frame 4096: sample" $$log || \
	    { echo "$$feed feed, not caught: stale staged words of frame 0 in beam 1's line $$line of frame 4096"; exit 1; }; \
	done
	@echo "the sparse and mark feeds reject the release behind the floor tied off"

# A grid write that leaves the node cache as it is lets the first positions
# use nodes read before the grid was loaded
check-sram-fills-bad:
	@rm -rf $(SRAM_FILLS_DIR)/bad && mkdir -p $(SRAM_FILLS_DIR)/bad
	cp -r rtl $(SRAM_FILLS_DIR)/bad/rtl
	patch -s -p1 -d $(SRAM_FILLS_DIR)/bad < $(SRAM_FILLS_BAD)
	@$(call sram_fills,$(addprefix $(SRAM_FILLS_DIR)/bad/,$(ROW_WRAP_RTL)),$(SRAM_FILLS_DIR)/bad)
	@cat $(SRAM_FILLS_DIR)/bad/summary.rpt
	@if ! grep -q "^FAIL" $(SRAM_FILLS_DIR)/bad/summary.rpt; then echo "SRAM fill runs passed a grid write that keeps the node cache"; exit 1; fi
	@grep -h "^ERROR" $(SRAM_FILLS_DIR)/bad/*.log | head -5
	@grep -q "^ERROR .* beam [0-3] line [0-9]* x [0-9]* frame [0-9]*: sample" $(SRAM_FILLS_DIR)/bad/*.log || \
	  { echo "not caught: samples from nodes read before the grid load"; exit 1; }
	@echo "SRAM fill runs reject a grid write that keeps the node cache"

# The second testbench's settings and grid read rules, as corrected for
# reset_all, must still fail a settings gate held open and a node cache that
# misses in the last grid column
RESET_BAD_PATCHES := tests/cases/bad_settings_gate.patch tests/cases/bad_last_column_reads.patch
RESET_BAD_CAUGHT  := settings gate of beam [0-3] passed an edge|grid of beam [0-3] read after its line reached the last grid column

check-reset-seeds-bad:
	@rm -rf $(RESET_SEEDS_DIR)/bad && mkdir -p $(RESET_SEEDS_DIR)/bad
	@for patch in $(RESET_BAD_PATCHES); do \
	  name=$$(basename $$patch .patch); folder=$(RESET_SEEDS_DIR)/bad/$$name; \
	  mkdir -p $$folder && cp -r $(RELEASE_SOURCES)/rtl $$folder/rtl && patch -s -p1 -d $$folder < $$patch || exit 1; \
	done
	@for patch in $(RESET_BAD_PATCHES); do \
	  name=$$(basename $$patch .patch); folder=$(RESET_SEEDS_DIR)/bad/$$name; \
	  ( $(call inside_build,$(addprefix $$folder/,$(ROW_WRAP_RTL)),$$folder) && \
	    $$folder/obj/Vmbf_inside_tb +verilator+seed+5 +test=reset_all +seed=5 > $$folder/run.log 2>&1 ) & \
	done; wait
	@index=1; for patch in $(RESET_BAD_PATCHES); do \
	  name=$$(basename $$patch .patch); folder=$(RESET_SEEDS_DIR)/bad/$$name; \
	  pattern=$$(echo "$(RESET_BAD_CAUGHT)" | cut -d'|' -f$$index); index=$$((index + 1)); \
	  [ -s $$folder/run.log ] || { tail -20 $$folder/build.log; echo "$$name: no run"; exit 1; }; \
	  grep -E "^(ERROR|BENCH)" $$folder/run.log | head -3; \
	  if grep -q "^BENCH PASS" $$folder/run.log; then echo "$$name: reset_all passed the planted fault"; exit 1; fi; \
	  grep -Eq "^ERROR .*$$pattern" $$folder/run.log || { echo "$$name: not caught by its rule"; exit 1; }; \
	done
	@echo "the settings and grid read rules reject the planted gate and cache faults"
