#!/usr/bin/env bash
set -euo pipefail

level=$1
netlist=$2
folder=$(realpath -m "$3")
results=$(realpath "$RESULTS_DIR")

# the checker refuses links and inputs in its own folder
rm -rf "$folder"
mkdir -p "$folder/in"

defines=()
for define in $RTL_DEFINES; do
  defines+=(-D "$define")
done
libs=()
for lib in $LIB_FILES $MACRO_LIB_FILES; do
  libs+=(--lib "$lib")
done

gatesyn ref --top "$level" "${libs[@]}" "${defines[@]}" --remove-port scan_out \
  --findings "$folder/in/reference.findings" -o "$folder/in/reference.v" $RTL_FILES \
  > "$folder/reference.log" 2>&1 || { tail -20 "$folder/reference.log"; exit 1; }

# scan_out becomes an inner wire of the netlist
python3 - "$netlist" "$folder/in/netlist.v" <<'PYTHON'
import re
import sys
text = open(sys.argv[1]).read()
header_end = text.index(");")
header = re.sub(r"\s*\bscan_out\b\s*,?", " ", text[:header_end]).rstrip().rstrip(",")
body = re.sub(r"\boutput\s+(\[[^\]]*\]\s*)?scan_out\s*;", r"wire \1scan_out;", text[header_end:])
open(sys.argv[2], "w").write(header + body)
PYTHON

cp -r "$results/synth_stages" "$folder/in/stages"

{
  echo "input_paths:"
  echo "  - ['in/reference.v', 'in/reference.v.boxes']"
  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"
  echo "verilog_design1_top: '$level'"
  echo "verilog_design2_top: '$level'"
  echo "liberty_files: [$(printf "'%s', " $LIB_FILES $MACRO_LIB_FILES | sed 's/, $//')]"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: ['core_clk']"
  echo "constants: {scan_en: 0}"
  echo "hints: ['in/stages']"
  echo "threads: $NUM_CORES"
  echo "budget_wall_s: ${EQUIV_BUDGET_S:-1800}"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
} > "$folder/job.yaml"

cd "$folder"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
case $status in
  0) echo "equivalence of $level: 1 passed, 0 failed" ;;
  1) echo "equivalence of $level: 0 passed, 1 failed (not equivalent)"; exit 1 ;;
  *) echo "equivalence of $level: 0 passed, 1 failed (no answer, exit $status)"; exit 1 ;;
esac
