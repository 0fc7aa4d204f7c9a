#!/usr/bin/env bash
# Runs every testbench run in the simulator and again in Verilator, as the sign-off command does
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=${BENCH_BUILD:-build/bench}
simulate=${BENCH_SIMULATE:-tools/simulate_bench.sh}
period_ns=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
mkdir -p "$build"

# File lists from design.json; the clock-gate cell model stands in for the kit's
python3 - "$build" <<'EOF'
import json, sys
design = json.load(open("design.json"))
bench = design["bench"]
with open(sys.argv[1] + "/files.f", "w") as out:
    for name in design["files"] + ["tb/models/ICGx1_ASAP7_75t_R.sv"] + bench["files"]:
        out.write(name + "\n")
with open(sys.argv[1] + "/runs.txt", "w") as out:
    for plusargs in bench["plusargs"]:
        out.write(plusargs + "\n")
EOF
[ -s "$build/runs.txt" ] || { echo "no bench runs in design.json"; exit 1; }

passed=0
failed=0

judge() {
  local log=$1
  local name=$2
  local seconds=$3
  # Verilator's closing report lines start with "- "
  if [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ] \
     && ! grep -q -E "BENCH FAIL|%Error|Assertion failed|ProcAssertFail|\\\$error" "$log"; then
    echo "PASS  $name  ${seconds}s"
    passed=$((passed + 1))
  else
    echo "FAIL  $name  ${seconds}s  (see $log)"
    { grep -E "^ERROR [0-9]" "$log"; grep -E "ERROR|Error|BENCH FAIL" "$log"; } | head -n 5 | sed 's/^/      /'
    failed=$((failed + 1))
  fi
}

# Simulator runs, four-state; the reset run also starts the unit from random register values
if [ -x "$simulate" ]; then
  while read -r plusargs; do
    name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
    log="$build/sim.$name.log"
    seed=$(echo "$plusargs" | sed -n 's/.*+seed=\([0-9]*\).*/\1/p')
    random_start=""
    case "$plusargs" in *test=resets*) random_start="--random-start" ;; esac
    start=$(date +%s.%N)
    # shellcheck disable=SC2086
    "$simulate" "$build/files.f" hau_tb "${seed:-1}" $random_start $plusargs "+period_ns=$period_ns" > "$log" 2>&1
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    judge "$log" "simulator $name" "$seconds"
  done < "$build/runs.txt"
else
  echo "FAIL  simulator runs: $simulate is missing"
  failed=$((failed + 1))
fi

# Verilator build and runs with the sign-off command's options
verilator_dir="$build/verilator"
if verilator --binary --timing --timescale 1ns/1ps -DFUNCTIONAL --x-initial unique --x-assign unique \
     -Wno-fatal -Wno-lint -Wno-style -j 4 --output-groups 4 --output-split-cfuncs 1000 \
     -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --top-module hau_tb -Mdir "$verilator_dir" \
     -f "$build/files.f" > "$build/verilator.build.log" 2>&1; then
  total_start=$(date +%s.%N)
  while read -r plusargs; do
    name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
    log="$build/verilator.$name.log"
    random_start=""
    case "$plusargs" in *test=resets*) random_start="+verilator+rand+reset+2 +verilator+seed+7" ;; esac
    start=$(date +%s.%N)
    # shellcheck disable=SC2086
    "$verilator_dir/Vhau_tb" $random_start $plusargs "+period_ns=$period_ns" > "$log" 2>&1
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    judge "$log" "verilator $name" "$seconds"
  done < "$build/runs.txt"
  total=$(echo "$(date +%s.%N) - $total_start" | bc)
  echo "Verilator runs took ${total}s together (limit 40s)"
  if [ "$(echo "$total > 40" | bc)" = 1 ]; then
    echo "FAIL  Verilator runs over 40 seconds"
    failed=$((failed + 1))
  fi
else
  tail -n 20 "$build/verilator.build.log"
  echo "FAIL  Verilator build"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
