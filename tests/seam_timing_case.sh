#!/usr/bin/env bash
set -u -o pipefail
cd "$(dirname "$0")/.."
source tests/require.sh

[ $# -eq 1 ] || { echo "FAIL seam-timing-case: usage: tests/seam_timing_case.sh WORK_DIR"; exit 1; }
dir=$1
require_vars seam-timing-case BUILD_DIR
load=tests/cases/seam_east_load.spef
spef=$BUILD_DIR/final_slow.spef
[ -f "$spef" ] || spef=$BUILD_DIR/final.spef
mkdir -p "$dir"

cat "$spef" $load > "$dir/west.spef" || { echo "FAIL seam-timing-case: no SPEF copy"; exit 1; }
SEAM_SPEF_WEST=$dir/west.spef tests/seam_timing.sh "$dir" slow
status=$?
rm -f "$dir/west.spef"

if [ $status -ne 0 ] && grep -q '^FAIL seam_setup_east_smp_slow:' "$dir/pair_slow.log"; then
  echo "PASS seam-timing-case: the check fails on $load"
else
  echo "FAIL seam-timing-case: the check does not fail on $load"
  exit 1
fi
