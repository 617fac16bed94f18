#!/usr/bin/env bash
set -u -o pipefail
cd "$(dirname "$0")/.."

[ $# -eq 1 ] || { echo "FAIL bench-sweep-case: usage: tests/bench_sweep_case.sh WORK_DIR"; exit 1; }
dir=$1
mkdir -p "$dir"

tools/sim_run.sh tb/bench.f vechta_eq_tb +test=workload +period_ns=1.25 > "$dir/swept.log" 2>&1
swept=$?
tools/sim_run.sh tb/bench.f vechta_eq_tb +test=workload +pclk_ns=10.0 +period_ns=1.25 > "$dir/fixed.log" 2>&1
fixed=$?
grep -h -E '^(pclk|BENCH)' "$dir/swept.log" "$dir/fixed.log"

if [ $swept -eq 0 ] && grep -q '^BENCH PASS' "$dir/swept.log" && [ $fixed -ne 0 ] \
    && grep -q '^BENCH FAIL pclk phase not swept' "$dir/fixed.log"; then
  echo "PASS bench-sweep-case: the bench fails with pclk at exactly 10 ns"
else
  echo "FAIL bench-sweep-case: the bench does not fail on its sweep check with pclk at exactly 10 ns, see $dir"
  exit 1
fi
