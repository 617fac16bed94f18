#!/usr/bin/env bash
set -u

if [ $# -lt 3 ] || [ -z "${GRADE_SIM:-}" ]; then
  echo "usage: GRADE_SIM=COMMAND [GRADE_SECONDS=N] [GRADE_MISS_RUN=RUN GRADE_MISS_MESSAGE=TEXT GRADE_MISS_REASON=TEXT]" \
    "run_grade.sh LABEL PERIOD_NS WORK_DIR [RUN...]" >&2
  exit 2
fi
label=$1
period=$2
dir=$3
shift 3
seconds=${GRADE_SECONDS:-300}
miss_run=${GRADE_MISS_RUN:-}

# runs of the bench
runs=("$@")
if [ ${#runs[@]} -eq 0 ]; then
  mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
fi
if [ ${#runs[@]} -eq 0 ] || [ -z "${runs[0]}" ]; then
  echo "FAIL $label: no bench runs in design.json"
  exit 1
fi

mkdir -p "$dir/logs"
passed=0
failed=0
listed=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  shown=${run#+}
  log=$dir/logs/$name.log

  # a run with a period of its own keeps it, since the bench takes the first +period_ns
  case " $run " in
    *" +period_ns="*) arguments=$run ;;
    *) arguments="+period_ns=$period $run" ;;
  esac

  start=$SECONDS
  timeout -k 10 "$seconds" $GRADE_SIM $arguments > "$log" 2>&1
  code=$?
  timed_out=0
  if { [ $code -eq 124 ] || [ $code -eq 137 ]; } && [ $((SECONDS - start)) -ge "$seconds" ]; then
    timed_out=1
  fi

  # verdict
  first_fail=$(grep -m 1 '^BENCH FAIL' "$log")
  last=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1)
  if [ $timed_out -eq 1 ]; then
    reason="timed out after $seconds s"
  elif [ -n "$first_fail" ]; then
    reason=${first_fail#BENCH FAIL }
  elif [ "$last" != "BENCH PASS" ]; then
    reason="no BENCH PASS or FAIL, exit $code"
  elif [ $code -ne 0 ]; then
    reason="BENCH PASS, but the simulator exited with $code"
  else
    reason=""
  fi

  if [ "$run" = "$miss_run" ]; then
    if [ -z "$reason" ]; then
      echo "FAIL $label $shown: passes, but it is listed as a miss at $period ns, see $log"
      failed=$((failed + 1))
    elif [ $timed_out -eq 0 ] && [ "$first_fail" = "BENCH FAIL ${GRADE_MISS_MESSAGE:-}" ]; then
      echo "MISS $label $shown: ${GRADE_MISS_REASON:-listed}; $reason, see $log"
      listed=1
    else
      echo "FAIL $label $shown: $reason, which is not the listed miss, see $log"
      failed=$((failed + 1))
    fi
  elif [ -z "$reason" ]; then
    echo "PASS $label $shown"
    passed=$((passed + 1))
  else
    echo "FAIL $label $shown: $reason, see $log"
    failed=$((failed + 1))
  fi
done

# summary
noun=$( [ $passed -eq 1 ] && echo run || echo runs )
note=$( [ $listed -eq 1 ] && echo ", ${miss_run#+test=} listed" )
if [ $failed -eq 0 ]; then
  echo "PASS $label: $passed $noun passed at $period ns$note"
else
  echo "FAIL $label: $failed of ${#runs[@]} runs failed at $period ns, see $dir/logs"
  exit 1
fi
