#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

fail() { echo "WINDOW FAIL: $*"; exit 1; }
[ -n "${SIM_RTL:-}" ] || fail "SIM_RTL names no simulator command"
command -v "${SIM_RTL%% *}" > /dev/null || fail "simulator ${SIM_RTL%% *} not found"

out=build/reset_window
mkdir -p "$out"
rtl="rtl/hmp_pkg.sv $(ls rtl/*.sv | grep -v hmp_pkg.sv | tr '\n' ' ')"

status=0
for test in ring core; do
  for seed in 1 2; do
    log="$out/${test}_$seed.log"
    $SIM_RTL $rtl tb/models/fakeram_256x64.v tb/models/ICGx1_ASAP7_75t_R.v tests/hmp_reset_window_tb.sv \
      --top hmp_reset_window_tb "+test=$test" "+seed=$seed" > "$log" 2>&1 || status=1
    echo "$test, seed $seed:"
    grep -E "WINDOW|^(ring_rst_n|rst_n) at" "$log" || true
    grep -q "^WINDOW PASS" "$log" || status=1
    if grep -q "WINDOW ERROR" "$log"; then status=1; fi
  done
done
[ $status -eq 0 ] || echo "WINDOW FAIL: a run failed or lacks its pass line"
exit $status
