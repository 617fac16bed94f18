#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

[ $# -gt 0 ] || { echo "FAIL apb-ready-case: usage: tests/apb_ready_case.sh PERIOD_NS..."; exit 1; }
periods=("$@")
dir=${APB_READY_CASE_DIR:-build/own_checks/apb_ready_case}

# each case and the message its first BENCH FAIL line must hold
refused='answered OKAY, expected PSLVERR'
answered='answered PSLVERR, expected OKAY'
cases=(
  "ready_16_early|$refused"
  "answer_before_ready|$refused"
  "ready_2_early|$refused"
  "ready_2_late|$answered"
  "ready_1_late|$answered"
)

rm -rf "$dir"
failed=0
for entry in "${cases[@]}"; do
  name=${entry%%|*}
  want=${entry#*|}
  copy=$dir/$name
  mkdir -p "$copy"
  cp -r rtl "$copy/"
  if ! patch -s -p1 -d "$copy" < "tests/cases/$name.patch" > "$copy/patch.log" 2>&1; then
    echo "FAIL apb-ready-case: tests/cases/$name.patch does not apply, see $copy/patch.log"
    failed=1
    continue
  fi
  sed "s|^rtl/|$copy/rtl/|" tb/bench.f > "$copy/files.f"

  for period in "${periods[@]}"; do
    log=$copy/run_$period.log
    tools/sim_run.sh "$copy/files.f" vechta_eq_tb +test=apb_errors +period_ns="$period" > "$log" 2>&1
    code=$?
    reason=$(grep -m 1 '^BENCH FAIL' "$log")
    if [ $code -eq 0 ]; then
      echo "FAIL apb-ready-case: $name passes apb_errors at $period ns, see $log"
      failed=1
    elif [[ "$reason" != *"$want"* ]]; then
      echo "FAIL apb-ready-case: $name at $period ns ends with '${reason:-exit $code and no BENCH FAIL line}', not '$want', see $log"
      failed=1
    else
      echo "$name at $period ns: $reason"
    fi
  done
done

if [ $failed -eq 0 ]; then
  echo "PASS apb-ready-case: every case fails apb_errors as required at ${periods[*]} ns"
fi
exit $failed
