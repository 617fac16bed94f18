#!/usr/bin/env bash
# The simulator for the project's own checks under tests/, which call it by this path:
#   tools/sim_run.sh FILE_LIST TOP [--gates] [PLUSARGS...]
# Four states, seed 1, CHECK_THREADS threads (default 4); --gates reads netlists whose cell
# models carry no timescale and runs them without delays. Exits 1 on an error.
set -u
if [ $# -lt 2 ]; then
  echo "usage: tools/sim_run.sh FILE_LIST TOP [--gates] [PLUSARGS...]" >&2
  exit 2
fi
list=$1
top=$2
shift 2
args=()
for arg in "$@"; do
  if [ "$arg" = --gates ]; then
    args+=(--timescale 1ns/1ps -nospecify)
  else
    args+=("$arg")
  fi
done
exec poppy sim -f "$list" --top "$top" --seed 1 --threads "${CHECK_THREADS:-4}" "${args[@]}"
