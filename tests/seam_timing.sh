#!/usr/bin/env bash
set -u -o pipefail
cd "$(dirname "$0")/.."
source tests/require.sh

[ $# -ge 2 ] || { echo "FAIL seam-timing: usage: tests/seam_timing.sh WORK_DIR CORNER..."; exit 1; }
dir=$1
shift
corners=("$@")
require_vars seam-timing BUILD_DIR PLATFORM_DIR CLK_PERIOD SEAM_STA
mkdir -p "$dir"
pids=""
failed=0

# each corner times the pair and the block alone, for the figures inside each copy
for corner in "${corners[@]}"; do
  for copies in 2 1; do
    scope=$( [ $copies = 2 ] && echo pair || echo alone )
    SEAM_CORNER=$corner SEAM_COPIES=$copies SEAM_DIR=$dir $SEAM_STA scripts/seam_timing.tcl \
      > "$dir/${scope}_$corner.log" 2>&1 &
    pids="$pids $!"
  done
done
for pid in $pids; do wait $pid || failed=1; done

for corner in "${corners[@]}"; do
  for scope in pair alone; do
    log=$dir/${scope}_$corner.log
    grep -E '^(PASS|FAIL)' "$log"
    grep -q "^seam timing of the $scope at $corner: " "$log" \
      || { echo "FAIL seam timing of the $scope at $corner: no result, see $log"; tail -n 3 "$log"; failed=1; }
  done
done

SEAM_SUMMARY=1 SEAM_DIR=$dir tclsh scripts/seam_timing.tcl | tee "$dir/inside.txt"
[ ${PIPESTATUS[0]} -eq 0 ] || failed=1

if [ $failed -eq 0 ]; then echo "PASS seam-timing: $BUILD_DIR"; else echo "FAIL seam-timing: $BUILD_DIR"; fi
exit $failed
