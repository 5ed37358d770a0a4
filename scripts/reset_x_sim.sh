#!/usr/bin/env bash
set -u

spoil=0
if [ "${1:-}" = "--spoil" ]; then
  spoil=1
  shift
fi
work=${1:?usage: scripts/reset_x_sim.sh [--spoil] WORK}

cannot_run() {
  echo "reset x simulation: FAIL, could not run: $1"
  exit 2
}

for tool in iverilog vvp python3; do
  command -v $tool > /dev/null || cannot_run "$tool is not on PATH"
done
design=${DESIGN_JSON:-design.json}
files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design") \
  || cannot_run "$design has no file list"
defines=$(python3 -c 'import json, sys; print(" ".join("-D" + d for d in json.load(open(sys.argv[1])).get("defines", [])))' "$design") \
  || cannot_run "$design cannot be read"
models="tb/models/fakeram_256x128.sv tb/models/icg_asap7.sv"
testbench=tests/reset/reset_x_tb.sv
for file in $files $models $testbench; do
  [ -f "$file" ] || cannot_run "$file is missing"
done
mkdir -p "$work"

# self-test: out_valid keeps its value under the port-level reset
if [ $spoil = 1 ]; then
  sed "s/out_valid <= 1'b0;/out_valid <= out_valid;/" rtl/agg_output.sv > "$work/agg_output.sv"
  cmp -s rtl/agg_output.sv "$work/agg_output.sv" && cannot_run "the reset of out_valid was not found"
  files=$(echo "$files" | sed "s#rtl/agg_output.sv#$work/agg_output.sv#")
  echo "out_valid reset removed in $work/agg_output.sv"
fi

iverilog -g2012 $defines -s reset_x_tb -o "$work/reset_x_tb.vvp" $files $models $testbench \
  > "$work/compile.log" 2>&1 || { tail -n 20 "$work/compile.log"; cannot_run "iverilog failed"; }
timeout 300 vvp -n "$work/reset_x_tb.vvp" > "$work/simulation.log" 2>&1 \
  || { tail -n 20 "$work/simulation.log"; cannot_run "vvp failed or timed out"; }

grep -v -e "^VCD" -e "^reset x simulation: done" -e "\$finish" "$work/simulation.log"
grep -q "^reset x simulation: done" "$work/simulation.log" || cannot_run "the testbench did not finish"
if grep -q "^FAIL" "$work/simulation.log"; then
  echo "reset x simulation: FAIL"
  exit 1
fi
echo "reset x simulation: PASS"
