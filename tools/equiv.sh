#!/usr/bin/env bash
# Equivalence of a layout netlist with the RTL
#
# Usage: tools/equiv.sh NETLIST WORK_DIR, with EQUIV_TOP, EQUIV_LIBS, EQUIV_FILES,
# EQUIV_STAGES and EQUIV_THREADS in the environment. EQUIV_CLOCK_GATES=as_enables lets a
# clock gate of the netlist stand for the enable of its registers in the RTL.

set -euo pipefail
netlist=$1
work=$(mkdir -p "$2" && realpath "$2")
inputs=$work/in
mkdir -p "$inputs"

# Write the reference without the scan outputs, which the RTL ties low
echo "equiv: reference of $EQUIV_TOP"
libs=()
for lib in $EQUIV_LIBS; do
    libs+=(--lib "$lib")
done
gatesyn ref --top "$EQUIV_TOP" "${libs[@]}" --remove-port scan_out \
    -o "$inputs/ref.v" --findings "$inputs/ref.findings" $EQUIV_FILES > "$work/ref.log" 2>&1

# Copy the netlist with scan_out turned into a plain wire
python3 - "$netlist" "$inputs/net.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
text = re.sub(r"^(\s*)output (\[\d+:\d+\] )?scan_out;", r"\1wire \2scan_out;", text, count=1, flags=re.M)
text = re.sub(r"(module\s+\w+\s*\()(.*?)(\);)",
              lambda m: m.group(1) + ",".join(p for p in m.group(2).split(",") if p.strip() != "scan_out") + m.group(3),
              text, count=1, flags=re.S)
open(sys.argv[2], "w").write(text)
PY

# Prove it in functional mode, with scan_en and test_mode held low
lib_list=$(for lib in $EQUIV_LIBS; do printf "'%s', " "$(realpath "$lib")"; done)
cat > "$work/job.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$EQUIV_TOP'
verilog_design2_top: '$EQUIV_TOP'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
${EQUIV_CLOCK_GATES:+clock_gates: $EQUIV_CLOCK_GATES}
clock: ['acq_clk']
constants: {scan_en: 0, test_mode: 0}
hints: ['$(realpath "$EQUIV_STAGES")']
report_json: 'report.json'
log_file: 'eqcheck.log'
threads: $EQUIV_THREADS
budget_wall_s: 1800
YAML
echo "equiv: proving $(basename "$netlist")"
cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
case $status in
    0) echo "equiv: PASS" ;;
    1) echo "equiv: FAIL, not equivalent"; exit 1 ;;
    *) echo "equiv: FAIL, no answer (exit $status)"; exit 1 ;;
esac
