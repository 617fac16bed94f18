#!/usr/bin/env bash
set -u -o pipefail
cd "$(dirname "$0")/.."
source tests/require.sh

[ $# -eq 1 ] || { echo "FAIL block-report-case: usage: tests/block_report_case.sh WORK_DIR"; exit 1; }
base=$1
require_vars block-report-case BUILD_DIR CHECK_PNR
failed=0

# fault and the rule that must fail on it
for case in late_clock:skew_slow slvt:slvt_share; do
  fault=${case%%:*}
  rule=${case#*:}
  dir=$base/case_$fault
  mkdir -p "$dir"
  FAULT=$fault FAULT_DB=$dir/final.odb $CHECK_PNR tests/cases/block_report_fault.tcl > "$dir/fault.log" 2>&1 \
    || { echo "FAIL block-report-case $fault: no faulty copy, see $dir/fault.log"; failed=1; continue; }
  grep -E "^$fault: " "$dir/fault.log"

  REPORT_DB=$dir/final.odb tests/block_report.sh "$dir/block_report.log" > /dev/null
  status=$?
  rm -f "$dir/final.odb"
  grep '^FAIL' "$dir/block_report.log"
  if [ $status -ne 0 ] && grep -q "^FAIL $rule:" "$dir/block_report.log"; then
    echo "PASS block-report-case $fault: the check fails on the faulty copy"
  else
    echo "FAIL block-report-case $fault: the check does not fail on the faulty copy"
    failed=1
  fi
done
exit $failed
