#!/usr/bin/env bash
set -u -o pipefail
cd "$(dirname "$0")/.."
source tests/require.sh

[ $# -eq 1 ] || { echo "FAIL block-report: usage: tests/block_report.sh LOG"; exit 1; }
log=$1
require_vars block-report BUILD_DIR SDC_FILE CHECK_PNR
mkdir -p "$(dirname "$log")"

$CHECK_PNR scripts/block_report.tcl > "$log" 2>&1
status=$?
grep -E '^(PASS|FAIL|utilization|unit |u_|\(top\))' "$log"
grep -q '^block report: ' "$log" || { echo "FAIL block report: no result, see $log"; tail -n 3 "$log"; status=1; }

if [ $status -eq 0 ]; then echo "PASS block-report: $BUILD_DIR"; else echo "FAIL block-report: $BUILD_DIR"; fi
exit $status
