#!/usr/bin/env bash
set -u -o pipefail
cd "$(dirname "$0")/.."

[ $# -eq 2 ] || { echo "FAIL restart-first-frame: usage: tests/restart_first_frame.sh RTL_DIR WORK_DIR"; exit 1; }
rtl=$1
dir=$2
mkdir -p "$dir"

{
  grep '^rtl/' tb/bench.f | sed "s|^rtl/|$rtl/|"
  echo tb/models/fakeram7_256x256.sv
  echo tb/models/ICGx1_ASAP7_75t_R.sv
  echo tests/restart_first_frame/restart_first_frame_tb.sv
} > "$dir/files.f"
tools/sim_run.sh "$dir/files.f" restart_first_frame_tb > "$dir/run.log" 2>&1
code=$?

grep -E '^(PASS|FAIL) restart-first-frame' "$dir/run.log"
[ $code -eq 0 ] && grep -q '^PASS restart-first-frame' "$dir/run.log" && ! grep -q '^FAIL' "$dir/run.log"
