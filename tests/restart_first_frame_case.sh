#!/usr/bin/env bash
set -u -o pipefail
cd "$(dirname "$0")/.."

[ $# -eq 1 ] || { echo "FAIL restart-first-frame-case: usage: tests/restart_first_frame_case.sh WORK_DIR"; exit 1; }
dir=$1
patch=tests/cases/initial_flag_as_restart.patch
rm -rf "$dir"
mkdir -p "$dir"
cp -r rtl "$dir/"
patch -s -p1 -d "$dir" < $patch || { echo "FAIL restart-first-frame-case: the patch does not apply"; exit 1; }

if tests/restart_first_frame.sh "$dir/rtl" "$dir"; then
  echo "FAIL restart-first-frame-case: the check passes on $patch"
  exit 1
elif grep -q 'restart written during the first frame was lost' "$dir/run.log"; then
  echo "PASS restart-first-frame-case: the check fails on $patch"
else
  echo "FAIL restart-first-frame-case: the check fails for another reason, see $dir/run.log"
  exit 1
fi
