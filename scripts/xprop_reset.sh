#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/xprop
mkdir -p "$out"
rtl="rtl/hmp_pkg.sv $(ls rtl/*.sv | grep -v hmp_pkg.sv | tr '\n' ' ')"

"${SIM:?set SIM to the simulator command}" sim $rtl tb/models/fakeram_256x64.v tb/models/ICGx1_ASAP7_75t_R.v tests/hmp_xprop_tb.sv \
  --top hmp_xprop_tb --seed 1 "$@" > "$out/run.log" 2>&1 || true
grep -m 20 -E "^XPROP" "$out/run.log" || true
grep -q "^XPROP PASS" "$out/run.log"
