#!/usr/bin/env bash
set -u -o pipefail
cd "$(dirname "$0")/.."
source tests/require.sh

require_vars check-place BUILD_DIR SDC_FILE PNR
require_files check-place "$BUILD_DIR/place.odb"
log=$BUILD_DIR/logs/check_place.log
mkdir -p "$(dirname "$log")"

$PNR tests/check_place.tcl > "$log" 2>&1
status=$?
grep -E '^(PASS|FAIL)|placement check' "$log"
if grep -E 'STA-[0-9]+\].*(not found|does nothing)' "$log"; then
  echo "FAIL sdc: constraints above name nothing"
  exit 1
fi
exit $status
