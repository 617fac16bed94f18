#!/usr/bin/env bash
set -u -o pipefail
cd "$(dirname "$0")/.."
source tests/require.sh

[ $# -eq 2 ] || { echo "FAIL scan-shift-case: usage: tests/scan_shift_case.sh NETLIST WORK_DIR"; exit 1; }
netlist=$1
base=$2
require_vars scan-shift-case SCAN_MODELS
require_files scan-shift-case "$netlist" "$SCAN_MODELS/cell_pins.tsv"
failed=0

for fault in swap tie; do
  dir=$base/$fault
  mkdir -p "$dir"
  python3 tests/cases/scan_netlist_fault.py $fault "$netlist" "$SCAN_MODELS/cell_pins.tsv" "$dir/netlist.v" \
    || { echo "FAIL scan-shift-case $fault: no faulty netlist"; failed=1; continue; }

  tests/scan_shift.sh "$dir/netlist.v" "$dir" > "$dir/check.log" 2>&1
  status=$?
  grep '^FAIL' "$dir/check.log"
  if [ $status -ne 0 ] && grep -q '^FAIL shift (' "$dir/check.log"; then
    echo "PASS scan-shift-case $fault: the check fails on the faulty netlist"
  else
    echo "FAIL scan-shift-case $fault: the check does not fail on the faulty netlist"
    failed=1
  fi
done
exit $failed
