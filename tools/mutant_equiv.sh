#!/usr/bin/env bash
# ============================================================================
# mutant_equiv.sh : sequential equivalence of one partition mutant
# ============================================================================

# tools/mutant_equiv.sh MUTANTS_FOLDER NUMBER FOLDER [held]
#
# MUTANTS_FOLDER is the mutants folder of a sign-off run of the partition, whose mutated.v holds every
# mutant behind a select. The golden is that view with no mutant on and the candidate the same view with
# NUMBER on. With "held" both sit in a wrapper that holds pin_rst_n high while rst_n is high, as the top
# drives them. The verdict is eqcheck's exit status: 0 equivalent, 1 not, 2 no answer.

set -eu

mutants=$(realpath "$1")
number=$2
folder=$3
env=${4:-free}
budget=${EQUIV_BUDGET_S:-2400}
threads=${EQUIV_THREADS:-4}

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cells=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram=$kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib

mkdir -p "$folder/in" "$folder/src"
folder=$(realpath "$folder")
src=$folder/src

# Golden and mutant views
python3 - "$mutants/mutated.v" "$src" "$number" <<'PY'
import sys
text = open(sys.argv[1]).read()
start = text.index("module signoff_select")
end = text.index("endmodule", start) + len("endmodule")
for name, value in (("golden", "150'd0"), ("mutant", "150'd1 << %s" % sys.argv[3])):
    select = "module signoff_select(output [149:0] on);\n  assign on = %s;\nendmodule" % value
    open("%s/%s.v" % (sys.argv[2], name), "w").write(text[:start] + select + text[end:])
PY

# Wrapper with the top's reset order
top=mbf_beam
if [ "$env" = held ]; then
  top=mbf_beam_held
  python3 - "$src/golden.v" "$src/held.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
body = text[text.index("module mbf_beam("):]
body = body[:body.index("endmodule")]
ports = [p.strip() for p in body[len("module mbf_beam("):body.index(");")].split(",")]
kinds = {m.group(3): (m.group(1), m.group(2) or "") for m in
         re.finditer(r"^\s*(input|output)\s*(\[[^\]]*\])?\s*(\w+);", body, re.M)}
lines = ["module mbf_beam_held(%s);" % ", ".join(ports)]
lines += ["  %s %s %s;" % (kinds[p][0], kinds[p][1], p) for p in ports]
lines += ["", "  wire pin_rst_held_n = pin_rst_n | rst_n;", "", "  mbf_beam u_beam ("]
lines.append(",\n".join("    .%s(%s)" % (p, "pin_rst_held_n" if p == "pin_rst_n" else p) for p in ports))
lines += ["  );", "endmodule", ""]
open(sys.argv[2], "w").write("\n".join(lines))
PY
  cat "$src/held.v" "$src/golden.v" > "$src/golden_top.v"
  cat "$src/held.v" "$src/mutant.v" > "$src/mutant_top.v"
else
  cp "$src/golden.v" "$src/golden_top.v"
  cp "$src/mutant.v" "$src/mutant_top.v"
fi

# Golden as word-level reference
gatesyn ref --top "$top" --lib "$cells" --lib "$sram" -o "$folder/in/gold.v" "$src/golden_top.v" \
  > "$folder/ref.log" 2>&1

# Candidate lowered to gate cells, nothing optimised but dead logic
cat > "$src/lower.ys" <<YS
read_verilog -lib $mutants/boxes.v
read_verilog $src/mutant_top.v
hierarchy -top $top
proc
flatten
memory_map
techmap
opt_clean -purge
write_verilog -noattr -noexpr $folder/in/mut.v
YS
yosys -q -l "$folder/lower.log" -s "$src/lower.ys"
cp "$folder/in/gold.v.boxes" "$folder/in/mut.v.boxes"

# Job
# Both resets are held through the reset cycles and free afterwards, so a run may assert either later.
# scan_en and test_mode stay low: the partition never reads test_mode, and scan mode is out of the claim.
cat > "$folder/job.yaml" <<JOB
input_paths:
  - ['in/gold.v', 'in/gold.v.boxes']
  - ['in/mut.v', 'in/mut.v.boxes']
verilog_design1_top: $top
verilog_design2_top: $top
liberty_files: [$cells, $sram]
mode: reset
golden_x: dont_care
coarse_cells: true
fine_cells: both
clock: [clk]
reset: {rst_n: 0, pin_rst_n: 0}
reset_cycles: 4
constants: {scan_en: 0, test_mode: 0}
control_rule: off
budget_wall_s: $budget
threads: $threads
report_json: result.json
trace_vcd: difference.vcd
JOB

cd "$folder"
status=0
eqcheck --config job.yaml > eqcheck.log 2>&1 || status=$?
grep -h 'Verdict:' eqcheck.log || tail -5 eqcheck.log
exit $status
