#!/usr/bin/env bash
set -u -o pipefail
cd "$(dirname "$0")/.."
source tests/require.sh

[ $# -eq 1 ] || { echo "FAIL eco-routes-case: usage: tests/eco_routes_case.sh WORK_DIR"; exit 1; }
dir=$1
require_vars eco-routes-case BUILD_DIR
changes=$BUILD_DIR/reports/eco_changes.txt
require_files eco-routes-case "$BUILD_DIR/eco_before.def" "$BUILD_DIR/eco.def" "$changes"
rm -rf "$dir"
mkdir -p "$dir"

python3 tests/cases/rewire_def_net.py "$BUILD_DIR/eco.def" "$changes" "$dir/eco.def" \
  || { echo "FAIL eco-routes-case: no DEF with a pin moved"; exit 1; }
python3 scripts/compare_routes.py "$BUILD_DIR/eco_before.def" "$dir/eco.def" "$changes" > "$dir/check.log"
status=$?
grep '^FAIL' "$dir/check.log"

if [ $status -ne 0 ] && grep -q '^FAIL other_connections: ' "$dir/check.log"; then
  echo "PASS eco-routes-case: the comparison fails on a pin moved between nets that no change names"
else
  echo "FAIL eco-routes-case: the comparison does not fail on a pin moved between nets"
  exit 1
fi
