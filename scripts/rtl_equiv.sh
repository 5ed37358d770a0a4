#!/usr/bin/env bash
# usage: scripts/rtl_equiv.sh FROZEN_RTL_DIR [RTL_DIR], logs in RTL_EQUIV_WORK
set -u

fail() {
  echo "FAIL $*"
  exit 1
}

[ $# -ge 1 ] && [ $# -le 2 ] || fail "usage: $0 FROZEN_RTL_DIR [RTL_DIR]"
root=$(cd "$(dirname "$0")/.." && pwd)
frozen=$(cd "$1" 2>/dev/null && pwd) || fail "no folder $1"
rtl=$(cd "${2:-$root/rtl}" 2>/dev/null && pwd) || fail "no folder ${2:-$root/rtl}"

for tool in yosys python3 timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done

work=${RTL_EQUIV_WORK:-$(mktemp -d /tmp/rtl_equiv.XXXXXX)}
mkdir -p "$work" || fail "cannot create $work"
log=$work/rtl_equiv.log
rm -f "$log" "$work/base.vcd"

# file lists in the order of the design file
files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$root/design.json") \
  || fail "cannot read design.json"
gold_files=""
gate_files=""
for file in $files; do
  name=$(basename "$file")
  [ -f "$frozen/$name" ] || fail "$frozen/$name missing"
  [ -f "$rtl/$name" ] || fail "$rtl/$name missing"
  gold_files="$gold_files $frozen/$name"
  gate_files="$gate_files $rtl/$name"
done

# the select registers of merge stage 2, one copy per macro pair
export REPLICATED="u_merge.m2_index u_merge.m2_from_m3 u_merge.m2_from_m4 u_merge.m2_from_read"
export COPIES=3

export TOP=penghu_agg
export MACRO=fakeram_256x128
export MACRO_MODEL=$root/tb/models/fakeram_256x128.sv
export ICG_MODEL=$root/tb/models/icg_asap7.sv
export GOLD_FILES=$gold_files
export GATE_FILES=$gate_files
export EQUIV_SEQ=${RTL_EQUIV_SEQ:-4}
export WORK=$work

start=$(date +%s)
timeout "${RTL_EQUIV_TIMEOUT:-3600}" yosys -q -l "$log" -c "$root/scripts/rtl_equiv.tcl" > "$work/yosys.out" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
echo "log $log, ${seconds} s"

[ $status -eq 124 ] && fail "time-out after ${RTL_EQUIV_TIMEOUT:-3600} s, proof undecided"
if [ $status -ne 0 ]; then
  grep -m 5 "ERROR\|FAIL\|unproven" "$log" "$work/yosys.out" | sed 's/^/  /'
  [ -s "$work/base.vcd" ] && echo "  base case trace in $work/base.vcd"
  fail "yosys exit $status"
fi

# the verdict comes from the log lines, never from the exit status alone
summary=$(grep "Of those cells .* are proven and .* are unproven" "$log" | tail -n 1)
[ -n "$summary" ] || fail "no equiv_status summary"
echo "$summary" | grep -q " and 0 are unproven" || fail "$summary"
total=$(echo "$summary" | awk '{print $4}')
[ "$total" -gt 0 ] || fail "no \$equiv cells"
seeds=$(grep -c '^Seed \$equiv cell' "$log")
[ "$seeds" -eq "$total" ] || fail "base case miter holds $seeds of $total \$equiv cells"
grep -q "SAT proof finished - no model found: SUCCESS" "$log" || fail "base case not proven"
echo "PASS $total equivalence points proven, base case of $EQUIV_SEQ steps from zero state"
