#!/usr/bin/env bash
# Simulator run of a check bench: simulate_check.sh FILES.f TOP [--cells DIR] PLUSARGS...
files=$1
top=$2
shift 2
options=()

# Gate-level runs read the kit's cell models in place, without their timing
if [ "${1:-}" = "--cells" ]; then
  for model in "$2"/asap7sc7p5t_*.v; do
    options+=(-v "$model")
  done
  options+=(-nospecify)
  shift 2
fi

exec poppy sim -f "$files" --top "$top" --seed 1 --timescale 1ns/1ps --threads 4 "${options[@]}" "$@"
