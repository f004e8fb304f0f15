#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/latency
mkdir -p "$out"
rtl="rtl/hmp_pkg.sv $(ls rtl/*.sv | grep -v hmp_pkg.sv | tr '\n' ' ')"

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module hmp_latency_tb -j 4 \
  -Mdir "$out/obj" -o Vhmp_latency_tb \
  $rtl tb/models/fakeram_256x64.v tb/models/ICGx1_ASAP7_75t_R.v tests/hmp_latency_tb.sv \
  > "$out/build.log" 2>&1 || { grep -m5 %Error "$out/build.log"; echo "LATENCY FAIL: build"; exit 1; }

"$out/obj/Vhmp_latency_tb" "$@" | tee "$out/run.log" | grep -E "^(LATENCY|QUEUE)"
grep -q "^LATENCY PASS" "$out/run.log"
