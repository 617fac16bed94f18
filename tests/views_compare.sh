#!/usr/bin/env bash
set -u -o pipefail
cd "$(dirname "$0")/.."
source tests/require.sh

[ $# -ge 2 ] || { echo "FAIL views-compare: usage: tests/views_compare.sh WORK_DIR VIEW..."; exit 1; }
dir=$1
shift
views=("$@")
require_vars views-compare BUILD_DIR PLATFORM_DIR SDC_FILE CHECK_PNR
mkdir -p "$dir"
failed=0

# VIEW_LIB, where set, replaces the view's Liberty on the model side
for view in "${views[@]}"; do
  mode=${view%_*}
  corner=${view#*_}
  log=$dir/$view.log
  { COMPARE_MODE=$mode CORNER=$corner COMPARE_DIR=$dir COMPARE_SIDE=netlist $CHECK_PNR scripts/compare_views.tcl \
    && COMPARE_MODE=$mode CORNER=$corner COMPARE_DIR=$dir COMPARE_SIDE=model $CHECK_PNR scripts/compare_views.tcl; } \
    > "$log" 2>&1 || failed=1
  grep -E '^(PASS|FAIL)' "$log"
  grep -q "^views compare at $view: " "$log" \
    || { echo "FAIL views compare at $view: no result, see $log"; tail -n 3 "$log"; failed=1; }
done

COMPARE_DIR=$dir COMPARE_VIEWS="${views[*]}" COMPARE_SIDE=summary tclsh scripts/compare_views.tcl || failed=1

if [ $failed -eq 0 ]; then echo "PASS views-compare: $BUILD_DIR"; else echo "FAIL views-compare: $BUILD_DIR"; fi
exit $failed
