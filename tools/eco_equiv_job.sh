#!/bin/sh
# ============================================================================
# eco_equiv_job.sh : eqcheck job of one release's partition against the next
# ============================================================================

# Usage: eco_equiv_job.sh FOLDER
# FOLDER/in holds base.v (the earlier release's routed partition) and eco.v
# (the later one's, with its patch's new terms tied to their inactive value).
# Release 1.3's one new register has no partner in release 1.2, so registers
# are free and the designs are compared after the settle ticks, with every
# other register found by name.
folder=$1
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cells=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram=$kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
threads=${EQUIV_THREADS:-4}

cat > "$folder/inactive.yaml" <<JOB
input_paths: [in/base.v, in/eco.v]
verilog_design1_top: mbf_beam
verilog_design2_top: mbf_beam
liberty_files: [$cells, $sram]
mode: settled
registers: free
coarse_cells: true
clock: [clk]
constants: {scan_en: 0, test_mode: 0}
control_rule: on
budget_wall_s: 900
threads: $threads
report_json: inactive.json
JOB
