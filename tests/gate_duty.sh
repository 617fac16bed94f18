#!/usr/bin/env bash
set -u -o pipefail
cd "$(dirname "$0")/.."

[ $# -eq 1 ] || { echo "FAIL gate-duty: usage: tests/gate_duty.sh WORK_DIR"; exit 1; }
dir=$1
mkdir -p "$dir"

{ cat tb/bench.f; echo tb/vechta_eq_gates.sv; } > "$dir/files.f"
tools/sim_run.sh "$dir/files.f" vechta_eq_tb +test=workload +period_ns=1.25 +gate_duty > "$dir/run.log" 2>&1
grep -q '^BENCH PASS' "$dir/run.log" || { echo "FAIL gate-duty: the workload fails, see $dir/run.log"; exit 1; }

grep '^GATE ' "$dir/run.log" | sed 's/^GATE vechta_eq_tb\.dut\.//' | sort > "$dir/duty.txt"
gates=$(wc -l < "$dir/duty.txt")
[ "$gates" -eq 29 ] || { echo "FAIL gate-duty: $gates gates counted, 29 expected"; exit 1; }
cat "$dir/duty.txt"
