#!/usr/bin/env bash
set -u -o pipefail
cd "$(dirname "$0")/.."
source tests/require.sh

[ $# -eq 1 ] || { echo "FAIL grade-design-case: usage: tests/grade_design_case.sh WORK_DIR"; exit 1; }
dir=$1
require_vars grade-design-case DESIGN
grade=designs/${DESIGN}_900.json
require_files grade-design-case "$grade"
rm -rf "$dir"
mkdir -p "$dir"
failed=0

# copies that differ from design.json elsewhere than clk: the 4:1 run's period, pclk's period
python3 - "$grade" "$dir" <<'PYTHON' || { echo "FAIL grade-design-case: no copies of $grade"; exit 1; }
import json, sys
grade, folder = sys.argv[1:]
design = json.load(open(grade))
design["bench"]["plusargs"] = [a.replace("+period_ns=2.5", "+period_ns=1.111") for a in design["bench"]["plusargs"]]
json.dump(design, open(f"{folder}/bench_run.json", "w"), indent=2)
design = json.load(open(grade))
[c.update(period_ns=9.0, target_ns=9.0) for c in design["clocks"] if c["port"] == "pclk"]
json.dump(design, open(f"{folder}/pclk.json", "w"), indent=2)
PYTHON

for copy in bench_run pclk; do
  if python3 scripts/grade_design.py --check --grade "$dir/$copy.json" > "$dir/$copy.log" 2>&1; then
    echo "FAIL grade-design-case: the check passes on $copy.json"
    failed=1
  else
    echo "$copy.json: $(grep -m 1 '^FAIL' "$dir/$copy.log")"
  fi
done

if [ $failed -eq 0 ]; then echo "PASS grade-design-case: the check fails on both copies"; fi
exit $failed
