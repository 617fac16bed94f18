#!/usr/bin/env bash
set -u -o pipefail
cd "$(dirname "$0")/.."
source tests/require.sh

[ $# -eq 2 ] || { echo "FAIL scan-shift: usage: tests/scan_shift.sh NETLIST WORK_DIR"; exit 1; }
netlist=$1
dir=$2
require_vars scan-shift SCAN_MODELS
require_files scan-shift "$netlist" "$SCAN_MODELS/cell_pins.tsv" "$SCAN_MODELS/cells.v"
mkdir -p "$dir"
rm -f "$dir/chains.json"
failed=0

python3 tests/scan_shift/scan_chains.py read "$netlist" "$SCAN_MODELS/cell_pins.tsv" "$dir/chains.json" || failed=1

if [ -f "$dir/chains.json" ]; then
  cycles=$(python3 -c 'import json, sys; print(64 + max(c["length"] for c in json.load(open(sys.argv[1]))["chains"]))' "$dir/chains.json")
  printf '%s\n' tests/scan_shift/scan_shift_tb.sv "$SCAN_MODELS/cells.v" tb/models/fakeram7_256x256.sv "$netlist" > "$dir/files.f"

  for lag in 1 -1; do
    label=$( [ $lag = 1 ] && echo "pclk 1 ns after clk" || echo "clk 1 ns after pclk" )
    log=$dir/shift_lag$lag.log
    tools/sim_run.sh "$dir/files.f" scan_shift_tb --gates +cycles=$cycles +pclk_lag_ns=$lag > "$log" 2>&1 \
      || { echo "FAIL shift ($label): the simulation ended with an error, see $log"; failed=1; }
    python3 tests/scan_shift/scan_chains.py compare "$dir/chains.json" "$log" "$label" || failed=1
  done
else
  failed=1
fi

if [ $failed -eq 0 ]; then echo "PASS scan-shift: $netlist"; else echo "FAIL scan-shift: $netlist"; fi
exit $failed
