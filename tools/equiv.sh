#!/usr/bin/env bash
# Equivalence of a layout netlist with the RTL
#
# Usage: tools/equiv.sh NETLIST WORK_DIR, with EQUIV_TOP, EQUIV_LIBS, EQUIV_FILES,
# EQUIV_STAGES and EQUIV_THREADS in the environment. EQUIV_CLOCK_GATES=as_enables lets a
# clock gate of the netlist stand for the enable of its registers in the RTL. For a unit,
# EQUIV_CLOCK names its clock, EQUIV_REMOVE the outputs taken off both sides (scan_out by
# default), EQUIV_TIE_LOW the netlist's inputs that the RTL lacks, EQUIV_CONSTANTS the held
# inputs, and EQUIV_RESET the reset that the run starts from, such as 'rst_n: 0'.

set -euo pipefail
clock=${EQUIV_CLOCK:-acq_clk}
remove=${EQUIV_REMOVE-scan_out}
tie_low=${EQUIV_TIE_LOW-}
constants=${EQUIV_CONSTANTS-scan_en: 0, test_mode: 0}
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
removed=()
for port in $remove; do
    removed+=(--remove-port "$port")
done
gatesyn ref --top "$EQUIV_TOP" "${libs[@]}" "${removed[@]}" \
    -o "$inputs/ref.v" --findings "$inputs/ref.findings" $EQUIV_FILES > "$work/ref.log" 2>&1

# Copy the netlist with the removed outputs turned into plain wires and the tied inputs held low
python3 - "$netlist" "$inputs/net.v" "$remove" "$tie_low" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
removed = sys.argv[3].split()
tied = sys.argv[4].split()
for port in removed:
    text = re.sub(rf"^(\s*)output (\[\d+:\d+\] )?{port};", r"\1wire \2" + port + ";", text, count=1, flags=re.M)
for port in tied:
    text, count = re.subn(rf"^(\s*)input {port};", r"\1wire " + port + r";\n\1assign " + port + " = 1'b0;", text, count=1, flags=re.M)
    if not count:
        sys.exit(f"equiv: the netlist has no one-bit input {port} to tie low")
text = re.sub(r"(module\s+\w+\s*\()(.*?)(\);)",
              lambda m: m.group(1) + ",".join(p for p in m.group(2).split(",") if p.strip() not in removed + tied) + m.group(3),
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
clock: ['$clock']
${constants:+constants: {$constants\}}
${EQUIV_RESET:+reset: {$EQUIV_RESET\}}
${EQUIV_RESET:+reset_cycles: 2}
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
