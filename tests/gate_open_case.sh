#!/usr/bin/env bash
set -u -o pipefail
cd "$(dirname "$0")/.."
source tests/require.sh

[ $# -ge 2 ] || { echo "FAIL gate-open-case: usage: tests/gate_open_case.sh WORK_DIR CASE..."; exit 1; }
require_vars gate-open-case BENCH_PERIODS
dir=$1
shift
rm -rf "$dir"
failed=0

for case in clean "$@"; do
  mkdir -p "$dir/$case"
  cp -r rtl "$dir/$case/rtl"
  if [ $case != clean ] && ! patch -s -p1 -d "$dir/$case" < tests/cases/$case.patch > "$dir/$case/patch.log" 2>&1; then
    echo "FAIL gate-open-case: tests/cases/$case.patch does not apply"
    failed=1
    continue
  fi
  { sed "s|^rtl/|$dir/$case/rtl/|" tb/bench.f; echo tb/vechta_eq_gates.sv; } > "$dir/$case/files.f"

  for period in $BENCH_PERIODS; do
    log=$dir/$case/run_$period.log
    tools/sim_run.sh "$dir/$case/files.f" vechta_eq_tb +test=workload +period_ns=$period > "$log" 2>&1
    code=$?
    gate=$(grep -c 'clock gate .* pulses in a cycle that does not load' "$log")
    if [ $case = clean ]; then
      if [ $code -eq 0 ] && [ "$(tail -n 1 "$log")" = "BENCH PASS" ] && [ $gate -eq 0 ]; then
        echo "clean copy at $period ns: workload passes"
      else
        echo "FAIL gate-open-case: the clean copy fails at $period ns, see $log"
        failed=1
      fi
    elif [ $code -ne 0 ] && [ $gate -gt 0 ]; then
      echo "$case at $period ns: fails, $(grep -m 1 -o 'clock gate [^(]*' "$log")held open"
    else
      echo "FAIL gate-open-case: $case passes the gate checks at $period ns, see $log"
      failed=1
    fi
  done
done

if [ $failed -eq 0 ]; then
  echo "PASS gate-open-case: every gate held open fails the gate checks at both periods"
fi
exit $failed
