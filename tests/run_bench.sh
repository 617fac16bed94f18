#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

# clk periods to run at, in ns, one pass of every run each
periods=("$@")
[ ${#periods[@]} -gt 0 ] || periods=(1.25)

build=${BENCH_BUILD:-build/bench}
binary=$build/obj/Vvechta_eq_tb
runs=(
  "+test=workload"
  "+test=converge_one_path"
  "+test=converge_two_path"
  "+test=reset_core"
  "+test=reset_apb"
  # at 4:1 the access after a cut per-slot write reaches the core while the cut write still
  # waits, and pclk is locked to exactly four clk periods for it
  "+test=reset_apb +period_ns=2.5 +pclk_ratio=4"
  "+test=single_slot"
  "+test=slot_writes"
  "+test=overrun"
  "+test=echo"
  "+test=apb_errors"
  "+test=silent_slot"
)

mkdir -p "$build/logs"
if ! verilator --binary --timing -Wno-fatal -j 4 --build-jobs 4 \
    -f tb/bench.f tb/vechta_eq_gates.sv --top-module vechta_eq_tb -Mdir "$build/obj" > "$build/logs/build.log" 2>&1; then
  tail -n 30 "$build/logs/build.log"
  echo "build failed"
  exit 1
fi

passed=0
failed=0
for period in "${periods[@]}"; do
for run in "${runs[@]}"; do
  # the bench takes the first +period_ns, so a run with its own (the 4:1 run) runs once
  if [[ "$run" == *+period_ns=* ]]; then
    [ "$period" = "${periods[0]}" ] || continue
    label=own
  else
    label=$period
  fi
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log=$build/logs/$name,period_ns=$label.log
  start=$(date +%s.%N)
  "$binary" $run +period_ns=$period > "$log" 2>&1
  status=$?
  seconds=$(awk -v start="$start" -v end="$(date +%s.%N)" 'BEGIN { printf "%.2f", end - start }')
  # the simulator's own closing lines start with "- "; a failing run is shown by its reason
  last=$(grep -v '^- ' "$log" | tail -n 1)
  reason=$(grep -m 1 '^BENCH FAIL' "$log")
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    if [ -n "$reason" ]; then
      last=$reason
    elif [ -z "$last" ]; then
      last="(no output, exit $status)"
    fi
  fi
  printf '%-40s %-6s %6s s  %s\n' "$name" "$label" "$seconds" "$last"
done
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
