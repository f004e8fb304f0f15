#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

fail() { echo "$1"; echo "SCAN FAIL"; exit 1; }

mode=()
bound=()
while [ $# -gt 0 ]; do
  case $1 in
    --break|--unbalance|--drop) mode=("$1"); shift ;;
    --bound|--bound-chains) [ $# -ge 2 ] || fail "$1 needs a value"; bound+=("$1" "$2"); shift 2 ;;
    *) break ;;
  esac
done
[ $# -ge 2 ] || fail "usage: scripts/scan_shift.sh [--break|--unbalance|--drop] [--bound RATIO --bound-chains FIRST:LAST] LEVEL NETLIST [PARTITION_NETLISTS...]"
level=$1
shift
for netlist in "$@"; do
  [ -f "$netlist" ] || fail "missing netlist $netlist"
done
[ -n "${SIM_NETLIST:-}" ] || fail "SIM_NETLIST names no simulator command"

out=build/scan_shift/${SCAN_SHIFT_NAME:-$level}${mode:+/${mode#--}}
mkdir -p "$out"
rm -f "$out"/*.log "$out"/*.svh "$out"/*.v "$out/netlists.f"
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
models="tb/models/fakeram_256x64.v tb/models/ICGx1_ASAP7_75t_R.v"

# chains from the netlist
start=$(date +%s)
/usr/bin/python3 scripts/scan_chains.py --level "$level" --out "$out" --kit "$kit" $(printf -- "--model %s " $models) "${mode[@]}" "${bound[@]}" "$@" \
  > "$out/structure.log" 2>&1
structure=$?
grep -E "^(structure|broken|unbalanced|dropped)" "$out/structure.log"
[ -f "$out/netlists.f" ] || fail "netlist trace failed, see $out/structure.log"

# shift
$SIM_NETLIST --top hmp_scan_shift_tb -I "$out" \
  "$out/cells.v" $models $(cat "$out/netlists.f") tests/hmp_scan_shift_tb.sv > "$out/sim.log" 2>&1
simulation=$?
grep -E "^(chain|SHIFT)" "$out/sim.log"
echo "time $(( $(date +%s) - start )) s, logs in $out"

chains=$(sed -n 's/^localparam int CHAINS = \([0-9]*\);/\1/p' "$out/scan_shift_chains.svh")
passed=$(grep -c "^chain [0-9]*: .*, pass$" "$out/sim.log")
grep -q "^SHIFT PASS" "$out/sim.log" || fail "shift failed or did not finish, see $out/sim.log"
[ "${chains:-0}" -gt 0 ] && [ "$passed" -eq "$chains" ] || fail "$passed of ${chains:-no} chains checked"
[ $simulation -eq 0 ] || fail "simulator exit $simulation"
grep -q "^structure bound: chain .* over " "$out/structure.log" && fail "longest chain over the bound"
[ $structure -eq 0 ] || fail "netlist trace found faults"
echo "SCAN PASS"
