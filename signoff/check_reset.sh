#!/usr/bin/env bash
# Four-state reset check of hau_top: check_reset.sh OUT_DIR [--rtl DIR] [--slice-netlist FILE [--top-netlist FILE]]
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
out=$1
shift
rtl_dir=rtl
slice_netlist=""
top_netlist=""
while [ $# -gt 0 ]; do
  case "$1" in
    --rtl) rtl_dir=$2; shift 2 ;;
    --slice-netlist) slice_netlist=$2; shift 2 ;;
    --top-netlist) top_netlist=$2; shift 2 ;;
    *) echo "RESET CHECK FAIL: unknown option $1"; exit 1 ;;
  esac
done
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
simulate=tools/simulate_check.sh
mkdir -p "$out"
log=$out/reset_xcheck.log

fail() {
  echo "RESET CHECK FAIL: $*" | tee -a "$log"
  exit 1
}

: > "$log"
[ -x "$simulate" ] || fail "$simulate is missing"
[ -d "$cells" ] || fail "cell models not found in $cells"
[ -d "$rtl_dir" ] || fail "RTL folder $rtl_dir not found"

# Source list of the top, with the slice's RTL swapped for its netlist when one is given, and the
# top's own RTL too when the top netlist is given. The macros keep their behavioural models.
# The netlists' LVT and SLVT cells behave as their RVT twins, which are the only models the kit has.
if [ -n "$top_netlist" ] && [ -z "$slice_netlist" ]; then
  fail "--top-netlist needs --slice-netlist"
fi
if [ -n "$slice_netlist" ]; then
  [ -s "$slice_netlist" ] || fail "slice netlist $slice_netlist not found"
  sed -E 's/(_ASAP7_75t)_(L|SL)\b/\1_R/g' "$slice_netlist" > "$out/hau_slice_netlist.v" || fail "netlist copy"
fi
if [ -n "$top_netlist" ]; then
  [ -s "$top_netlist" ] || fail "top netlist $top_netlist not found"
  sed -E 's/(_ASAP7_75t)_(L|SL)\b/\1_R/g' "$top_netlist" > "$out/hau_top_netlist.v" || fail "netlist copy"
fi
python3 - "$rtl_dir" "$slice_netlist" "$top_netlist" "$out" <<'PYTHON' || fail "source list not written"
import json, os, sys
rtl_dir, slice_netlist, top_netlist, out = sys.argv[1:5]
design = json.load(open("design.json"))

# Files of the RTL that the netlists replace
replaced = set()
if slice_netlist:
    replaced = {name for name in json.load(open("designs/hau_slice.json"))["files"]
                if os.path.basename(name).startswith("hau_slice")}
if top_netlist:
    replaced = {name for name in design["files"] if not name.startswith("rtl/memory/")}

files = []
for name in design["files"]:
    if name in replaced:
        continue
    if name.startswith("rtl/"):
        name = os.path.join(rtl_dir, name[len("rtl/"):])
    if not os.path.isfile(name):
        sys.exit("missing source " + name)
    files.append(name)
if slice_netlist:
    files.append(os.path.join(out, "hau_slice_netlist.v"))
if top_netlist:
    files.append(os.path.join(out, "hau_top_netlist.v"))
files.append("signoff/reset_xcheck.sv")
with open(os.path.join(out, "files.f"), "w") as listing:
    listing.write("\n".join(files) + "\n")
PYTHON

timeout 900 "$simulate" "$out/files.f" hau_reset_xcheck --cells "$cells" >> "$log" 2>&1
status=$?
grep -E "^(UNKNOWN|rst_n first|[0-9]+ samples)" "$log" | head -n 25
[ "$status" -eq 124 ] && fail "simulation timed out"
grep -q "RESET CHECK FAIL" "$log" && fail "see $log"
[ "$status" -eq 0 ] || fail "simulator exit $status, see $log"
[ "$(tail -n 1 "$log")" = "RESET CHECK PASS" ] || fail "no pass line at the end of $log"
echo "RESET CHECK PASS ($log)"
