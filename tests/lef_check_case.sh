#!/usr/bin/env bash
set -u -o pipefail
cd "$(dirname "$0")/.."
source tests/require.sh

[ $# -eq 4 ] || { echo "FAIL lef-check-case: usage: tests/lef_check_case.sh WORK_DIR LEF PIN_TABLE TECH_LEF"; exit 1; }
dir=$1
lef=$2
pins=$3
tech_lef=$4
require_files lef-check-case "$lef" "$pins" "$tech_lef"
rm -rf "$dir"
mkdir -p "$dir"

python3 tests/cases/move_lef_pin.py "$lef" "$dir/moved_pin.lef" \
  || { echo "FAIL lef-check-case: no copy with the pin moved"; exit 1; }
python3 scripts/check_lef_pins.py "$dir/moved_pin.lef" "$pins" "$tech_lef" > "$dir/check.log"
status=$?
grep '^FAIL' "$dir/check.log"

if [ $status -ne 0 ] && grep -qF 'FAIL signal_pins: ' "$dir/check.log" && grep -qF 'east_smp[3] offset' "$dir/check.log"; then
  echo "PASS lef-check-case: the check fails on east_smp[3] moved by 0.96 um"
else
  echo "FAIL lef-check-case: the check does not fail on east_smp[3] moved by 0.96 um"
  exit 1
fi
