#!/usr/bin/env bash
set -u -o pipefail
cd "$(dirname "$0")/.."
source tests/require.sh

[ $# -eq 1 ] || { echo "FAIL check-spares-case: usage: tests/check_spares_case.sh WORK_DIR"; exit 1; }
dir=$1
require_vars check-spares-case BUILD_DIR PNR
rm -rf "$dir"
mkdir -p "$dir"

CASE_DIR=$dir $PNR tests/cases/spare_moved.tcl > "$dir/case.log" 2>&1 \
  || { tail -n 5 "$dir/case.log"; echo "FAIL check-spares-case: no layout with the faults"; exit 1; }
CHECK_LAYOUT=$dir/spare_moved.odb $PNR scripts/check_spares.tcl > "$dir/check.log" 2>&1
status=$?
grep -E '^FAIL' "$dir/check.log"

if [ $status -ne 0 ] && grep -q '^FAIL spare_places: .*spare_g00_nand20' "$dir/check.log" \
    && grep -q '^FAIL spare_wiring: .*spare_g01_inv0/A on open' "$dir/check.log"; then
  echo "PASS check-spares-case: the check fails on a moved spare and an open spare input"
else
  echo "FAIL check-spares-case: the check does not fail on a moved spare and an open spare input"
  exit 1
fi
