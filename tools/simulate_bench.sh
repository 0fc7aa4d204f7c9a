#!/usr/bin/env bash
# Simulator run of one bench entry: simulate_bench.sh FILES.f TOP SEED [--random-start] PLUSARGS...
files=$1
top=$2
seed=$3
shift 3
options=()
if [ "${1:-}" = "--random-start" ]; then
  options=(--two-state=random:"$seed" --two-state-module hau_top)
  shift
fi

# Without an explicit time scale the bench's sub-nanosecond delays are rounded.
exec poppy sim -f "$files" --top "$top" --seed "$seed" --timescale 1ns/1ps "${options[@]}" "$@"
