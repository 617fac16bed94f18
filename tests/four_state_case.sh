#!/usr/bin/env bash
set -u -o pipefail
cd "$(dirname "$0")/.."

[ $# -eq 1 ] || { echo "FAIL four-state-case: usage: tests/four_state_case.sh WORK_DIR"; exit 1; }
dir=$1
patch=tests/cases/regs_gate_no_reset.patch
rm -rf "$dir"
mkdir -p "$dir"
cp -r rtl "$dir/"
patch -s -p1 -d "$dir" < $patch || { echo "FAIL four-state-case: the patch does not apply"; exit 1; }

tests/four_state.sh "$dir/rtl" "$dir"
status=$?
if [ $status -ne 0 ] && grep -q 'FAIL read of' "$dir"/*.log; then
  echo "PASS four-state-case: the check fails on $patch"
else
  echo "FAIL four-state-case: the check does not fail on $patch"
  exit 1
fi
