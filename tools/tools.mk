# ============================================================================
# tools.mk : commands of the team's synthesis, layout and check tools
# ============================================================================

TOOLS_MK_INCLUDED := 1
TOOL_THREADS      ?= 4

SYNTH_TOOL        := gatesyn
PNR_TOOL          := laypnr
EQUIV_TOOL        := eqcheck
SIM_TOOL          := poppy
SIM_RUN           := tools/sim_run.sh

# Synthesis of one level: $(call synth_run,TOP,SDC,OUTDIR,FILELIST,BLACKBOXES)
synth_run = $(SYNTH_TOOL) tools/synth.tcl $(1) $(2) $(3) $(4) $(5) > $(3)/synth.log 2>&1

# One layout stage script: $(call pnr_run,SCRIPT,LOG)
pnr_run = $(PNR_TOOL) -threads $(TOOL_THREADS) -exit $(1) > $(2) 2>&1

# Lines of a layout log that name a constraint whose objects were not found
PNR_UNMATCHED := STA-(0350|0351|0352|0353|0354|0355|0356|0357|0358|0359|0363)|not found

# Reference of the RTL for equivalence, with the scan outputs taken off: $(call equiv_ref,TOP,OUT,FILES,BLACKBOXES)
equiv_ref = $(SYNTH_TOOL) ref --top $(1) --lib $(EQUIV_CELL_LIB) --lib $(EQUIV_SRAM_LIB) \
            $(foreach box,$(4),--blackbox $(box)) --remove-port scan_out -o $(2) $(3)

# Equivalence job in its real folder, passing on exit 0 alone: $(call equiv_run,FOLDER,JOB)
equiv_run = cd "$$(realpath $(1))" && { $(EQUIV_TOOL) --config $(2).yaml > $(2).log 2>&1 && \
            grep -h 'Verdict: EQUIVALENT' $(2).log || { tail -30 $(2).log; exit 1; }; }

EQUIV_CELL_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
EQUIV_SRAM_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib

# Equivalence job that must find a difference, exit 1 alone: $(call equiv_differs,FOLDER,JOB)
equiv_differs = cd "$$(realpath $(1))" && { $(EQUIV_TOOL) --config $(2).yaml > $(2).log 2>&1; status=$$?; \
                test $$status -eq 1 && grep -q 'Verdict: NOT-EQUIVALENT' $(2).log || { tail -5 $(2).log; exit 1; }; }
