#!/usr/bin/env bash
set -u -o pipefail
cd "$(dirname "$0")/.."

[ $# -eq 2 ] || { echo "FAIL four-state: usage: tests/four_state.sh RTL_DIR WORK_DIR"; exit 1; }
rtl=$1
dir=$2
mkdir -p "$dir"
failed=0

files=$(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' | sed "s|^rtl/|$rtl/|") \
  || { echo "FAIL four-state: no file list in design.json"; exit 1; }

# The kit-style gate model lets a 0 to X clock change act as an edge, which hides a gate left
# shut during reset, so the bench also runs with a gate that stays shut on an unknown enable.
for gate in open:tb/models/ICGx1_ASAP7_75t_R.sv shut:tests/four_state/icg_unknown_shut.sv; do
  name=${gate%%:*}
  printf '%s\n' $files ${gate#*:} tb/models/fakeram7_256x256.sv tests/four_state/four_state_tb.sv > "$dir/$name.f"

  for cycles in 1 4; do
    run="gates $name on an unknown enable, reset length $cycles"
    log=$dir/${name}_reset$cycles.log
    tools/sim_run.sh "$dir/$name.f" four_state_tb +reset_clk_cycles=$cycles +reset_pclk_cycles=$cycles > "$log" 2>&1
    code=$?
    last=$(grep -E '^(PASS|FAIL) four-state' "$log" | tail -n 1)
    if [ $code -eq 0 ] && [ "${last%%:*}" = "PASS four-state" ]; then
      echo "PASS $run"
    else
      echo "FAIL $run: ${last:-no result, exit $code}, see $log"
      grep -m 3 -o 'FAIL .*' "$log" | grep -v '^FAIL four-state'
      failed=1
    fi
  done
done

if [ $failed -eq 0 ]; then echo "PASS four-state: $rtl"; else echo "FAIL four-state: $rtl"; fi
exit $failed
