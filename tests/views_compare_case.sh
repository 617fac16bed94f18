#!/usr/bin/env bash
set -u -o pipefail
cd "$(dirname "$0")/.."
source tests/require.sh

[ $# -eq 2 ] || { echo "FAIL views-compare-case: usage: tests/views_compare_case.sh WORK_DIR VIEW_DIR"; exit 1; }
base=$1
view_dir=$2
require_vars views-compare-case DESIGN
failed=0

# view, pin and arc moved by 20 ps
for fault in 'func_SS:west_smp[5]:setup_rising' 'shift_SS:scan_en:hold_rising'; do
  IFS=: read -r view pin arc <<< "$fault"
  kind=${arc%_rising}
  dir=$base/case_$view
  rm -rf "$dir"
  mkdir -p "$dir"
  lib=$dir/${DESIGN}_$view.lib
  python3 tests/cases/shift_liberty_arc.py "$view_dir/${DESIGN}_$view.lib" "$lib" "$pin" $arc clk 20 \
    || { echo "FAIL views-compare-case $view: no shifted view"; failed=1; continue; }

  VIEW_LIB=$lib tests/views_compare.sh "$dir" $view > "$dir/check.log"
  status=$?
  rm -f "$lib"
  grep '^FAIL' "$dir/check.log"
  if [ $status -ne 0 ] && grep "^FAIL views_${view}_$kind: " "$dir/check.log" | grep -qF " at $pin "; then
    echo "PASS views-compare-case $view: the comparison fails on $pin $kind moved by 20 ps"
  else
    echo "FAIL views-compare-case $view: the comparison does not fail on $pin $kind moved by 20 ps"
    failed=1
  fi
done
exit $failed
