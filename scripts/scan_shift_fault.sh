#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."
netlist=${1:-build/flow/final.v}
build=${2:-build/gate}
chain=${3:-3}
cut=$build/scan_cut.v
mkdir -p "$build"

# CUT
# The middle flop of the chain takes rst_n as its scan input, so the rest of the chain sees a constant.
flops=$(python3 scripts/scan_shift.py --netlist "$netlist" --build "$build" --list "$chain" | grep -v '^traced')
count=$(wc -l <<< "$flops")
flop=$(sed -n "$((count / 2 + 1))p" <<< "$flops")
start=$(grep -n -F -- " $flop " "$netlist" | head -1 | cut -d: -f1)
line=$(awk -v start="$start" 'NR >= start && /\.SI\(/ { print NR; exit }' "$netlist")
if [ -z "$start" ] || [ -z "$line" ]; then
  echo "SCAN FAULT FAIL: no scan input found for $flop"
  exit 1
fi
sed "${line}s/\.SI([^)]*)/.SI(rst_n)/" "$netlist" > "$cut"
echo "cut chain $chain at flop $((count / 2 + 1)) of $count ($flop), netlist line $line:"
diff "$netlist" "$cut" | grep '^[<>]'

# SHIFT
python3 scripts/scan_shift.py --netlist "$cut" --build "$build" | tee "$build/scan_cut.out"
status=${PIPESTATUS[0]}
failed=$(grep -c '^chain [0-9]*: .*, fail$' "$build/scan_cut.out")
passed=$(grep -c '^chain [0-9]*: .*, pass$' "$build/scan_cut.out")
if [ "$status" -ne 0 ] && [ "$failed" -eq 1 ] && [ "$passed" -eq 7 ] && grep -q "^chain $chain: .*, fail$" "$build/scan_cut.out"; then
  echo "SCAN FAULT CAUGHT: chain $chain fails alone"
  exit 0
fi
echo "SCAN FAULT FAIL: expected chain $chain alone to fail, got $failed failing and $passed passing (exit $status)"
exit 1
