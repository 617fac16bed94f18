#!/usr/bin/env bash
set -u -o pipefail
cd "$(dirname "$0")/.."
source tests/require.sh

[ $# -eq 1 ] || { echo "FAIL check-floorplan-case: usage: tests/check_floorplan_case.sh WORK_DIR"; exit 1; }
dir=$1
require_vars check-floorplan-case BUILD_DIR PNR
rm -rf "$dir"
mkdir -p "$dir"

CASE_DIR=$dir $PNR tests/cases/old_outline.tcl > "$dir/case.log" 2>&1 \
  || { tail -n 5 "$dir/case.log"; echo "FAIL check-floorplan-case: no layout with the old outline"; exit 1; }
CHECK_LAYOUT=$dir/old_outline.odb $PNR scripts/check_floorplan.tcl > "$dir/check.log" 2>&1
status=$?
grep -E '^FAIL (outline|die)' "$dir/check.log"

if [ $status -ne 0 ] && grep -q '^FAIL outline_aspect:' "$dir/check.log" && grep -q '^FAIL die_area:' "$dir/check.log"; then
  echo "PASS check-floorplan-case: the check fails on the outline of 248.4 x 196.56 um"
else
  echo "FAIL check-floorplan-case: the check does not fail on the outline of 248.4 x 196.56 um"
  exit 1
fi
