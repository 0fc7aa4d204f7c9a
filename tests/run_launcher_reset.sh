#!/usr/bin/env bash
# Launcher reset bench in the simulator: run_launcher_reset.sh OUT_DIR RTL_DIR
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
out=$1
rtl=$2
log=$out/run.log
mkdir -p "$out"

printf '%s\n' "$rtl/hau_pkg.sv" "$rtl/hau_clock_gate.sv" "$rtl/hau_launcher.sv" \
  tb/models/ICGx1_ASAP7_75t_R.sv tests/launcher_reset_tb.sv > "$out/files.f"
tools/simulate_check.sh "$out/files.f" launcher_reset_tb > "$log" 2>&1
status=$?
grep -E "^ERROR|^LAUNCHER RESET" "$log" | head -n 10

if [ "$status" -eq 0 ] && [ "$(tail -n 1 "$log")" = "LAUNCHER RESET PASS" ] && ! grep -q "^ERROR" "$log"; then
  echo "LAUNCHER RESET PASS ($log)"
  exit 0
fi
echo "LAUNCHER RESET FAIL: simulator exit $status, see $log"
exit 1
