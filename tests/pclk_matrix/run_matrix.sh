#!/usr/bin/env bash
# usage: run_matrix.sh PERIOD_NS JOBS
# every bench run at each pclk period and seed, at one clk period. a run that passes at some
# pclk periods or seeds and fails at others names a check that holds at some phases only.
set -u
cd "$(dirname "$0")/../.."

period=${1:?clk period in ns}
jobs=${2:-4}
# 10.25 ns is exactly 8.2 clk periods at 1.25 ns and meets only five phases, which the bench's
# sweep check fails, so 10.27 ns stands in for it
pclk_periods=(10.05 10.27 10.45 10.65 10.85 11.05)
seeds=(1 2 3 4 5 6)
build=${MATRIX_BUILD:-build/pclk_matrix}
binary=$build/obj/Vvechta_eq_tb
runs=$(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')

mkdir -p "$build/logs"
if ! verilator --binary --timing -Wno-fatal -j "$jobs" --build-jobs "$jobs" \
    -f tb/bench.f tb/vechta_eq_gates.sv --top-module vechta_eq_tb -Mdir "$build/obj" > "$build/build.log" 2>&1; then
  tail -n 30 "$build/build.log"
  echo "build failed"
  exit 1
fi

# one line per run: name, pclk period, seed, log
list=$build/runs.txt
: > "$list"
while read -r run; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  for pclk in "${pclk_periods[@]}"; do
    # the 4:1 run locks pclk to four clk periods, so its pclk period is not swept
    if [[ "$run" == *pclk_ratio* ]] && [ "$pclk" != "${pclk_periods[0]}" ]; then continue; fi
    for seed in "${seeds[@]}"; do
      echo "$run|$name|$pclk|$seed|$build/logs/$name,pclk_ns=$pclk,seed=$seed.log" >> "$list"
    done
  done
done <<< "$runs"

# the bench takes the first +period_ns and +pclk_ns given
one_run() {
  IFS='|' read -r run name pclk seed log <<< "$1"
  timeout 300 "$2" $run +pclk_ns=$pclk +seed=$seed +period_ns=$3 > "$log" 2>&1
  status=$?
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    echo "PASS|$name|$pclk|$seed|"
  else
    reason=$(grep -m 1 '^BENCH FAIL' "$log")
    echo "FAIL|$name|$pclk|$seed|${reason:-exit $status, last line: $last}"
  fi
}
export -f one_run

xargs -a "$list" -d '\n' -P "$jobs" -I{} bash -c 'one_run "$1" "$2" "$3"' _ {} "$binary" "$period" \
  | sort -t'|' -k2,2 -k3,3n -k4,4n > "$build/results.txt"

total=$(wc -l < "$list")
done_runs=$(wc -l < "$build/results.txt")
failed=$(grep -c '^FAIL' "$build/results.txt")
echo "clk $period ns: $done_runs of $total runs, $failed failed"
printf '%-40s %s\n' "run" "passed of runs, by pclk period ${pclk_periods[*]}"
cut -d'|' -f2 "$build/results.txt" | sort -u | while read -r name; do
  row=""
  for pclk in "${pclk_periods[@]}"; do
    n=$(awk -F'|' -v r="$name" -v p="$pclk" '$2 == r && $3 == p' "$build/results.txt" | wc -l)
    ok=$(awk -F'|' -v r="$name" -v p="$pclk" '$2 == r && $3 == p && $1 == "PASS"' "$build/results.txt" | wc -l)
    if [ "$n" -eq 0 ]; then row="$row   -"; else row="$row $ok/$n"; fi
  done
  printf '%-40s%s\n' "$name" "$row"
done
grep '^FAIL' "$build/results.txt" | cut -d'|' -f2,3,4,5 | sed 's/|/ pclk_ns=/; s/|/ seed=/; s/|/: /'
[ "$done_runs" -eq "$total" ] && [ "$failed" -eq 0 ]
