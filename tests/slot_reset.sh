#!/usr/bin/env bash
# SLOT_CFG reads in the first frame after a core reset that cut a SLOT_CFG read
# (tests/slot_reset/slot_reset_tb.sv), at each clk period given.
set -u -o pipefail
cd "$(dirname "$0")/.."

[ $# -ge 3 ] || { echo "FAIL slot-reset: usage: tests/slot_reset.sh RTL_DIR WORK_DIR PERIOD_NS..."; exit 1; }
rtl=$1
dir=$2
shift 2
mkdir -p "$dir"

{
  grep '^rtl/' tb/bench.f | sed "s|^rtl/|$rtl/|"
  echo tb/models/fakeram7_256x256.sv
  echo tb/models/ICGx1_ASAP7_75t_R.sv
  echo tests/slot_reset/slot_reset_tb.sv
} > "$dir/files.f"

failed=0
for period in "$@"; do
  log=$dir/run_$period.log
  tools/sim_run.sh "$dir/files.f" slot_reset_tb +clk_period_ns=$period > "$log" 2>&1
  code=$?
  if [ $code -eq 0 ] && grep -q '^PASS slot-reset' "$log" && ! grep -q '^FAIL' "$log"; then
    echo "PASS slot-reset at $period ns: $(grep '^PASS slot-reset' "$log" | sed 's/^PASS slot-reset: //')"
  else
    echo "FAIL slot-reset at $period ns: exit $code, see $log"
    grep -m 5 '^FAIL' "$log"
    failed=1
  fi
done
exit $failed
