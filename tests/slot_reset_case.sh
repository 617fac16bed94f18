#!/usr/bin/env bash
# The SLOT_CFG reset check (tests/slot_reset.sh) on a frame controller whose per-slot busy flag
# has no reset: the check must fail at each period on a first-frame read.
set -u -o pipefail
cd "$(dirname "$0")/.."

[ $# -ge 2 ] || { echo "FAIL slot-reset-case: usage: tests/slot_reset_case.sh WORK_DIR PERIOD_NS..."; exit 1; }
dir=$1
shift
patch=tests/cases/slot_busy_no_reset.patch
rm -rf "$dir"
mkdir -p "$dir"
cp -r rtl "$dir/"
patch -s -p1 -d "$dir" < $patch || { echo "FAIL slot-reset-case: the patch does not apply"; exit 1; }

tests/slot_reset.sh "$dir/rtl" "$dir" "$@"
failed=0
for period in "$@"; do
  log=$dir/run_$period.log
  if grep -q '^PASS slot-reset' "$log"; then
    echo "FAIL slot-reset-case: the check passes on $patch at $period ns"
    failed=1
  elif grep -q 'the first-frame read of SLOT_CFG.* gave' "$log"; then
    echo "PASS slot-reset-case: the check fails on $patch at $period ns"
  else
    echo "FAIL slot-reset-case: the check fails for another reason at $period ns, see $log"
    failed=1
  fi
done
exit $failed
