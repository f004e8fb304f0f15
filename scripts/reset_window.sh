#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

fail() { echo "WINDOW FAIL: $*"; exit 1; }
[ -n "${SIM_RTL:-}" ] || fail "SIM_RTL names no simulator command"
command -v "${SIM_RTL%% *}" > /dev/null || fail "simulator ${SIM_RTL%% *} not found"

out=build/reset_window
mkdir -p "$out"
rtl="rtl/hmp_pkg.sv $(ls rtl/*.sv | grep -v hmp_pkg.sv | tr '\n' ' ')"

# powerup seeds 1 and 5 put the second ring_clk edge after ring_rst_n falls behind clk edge 2
# after release, where a request that clears one edge late is still copied
status=0
late=0
for run in ring:1 ring:2 core:1 core:2 powerup:1 powerup:2 powerup:3 powerup:5; do
  test=${run%:*}
  seed=${run#*:}
  log="$out/${test}_$seed.log"
  $SIM_RTL $rtl tb/models/fakeram_256x64.v tb/models/ICGx1_ASAP7_75t_R.v tests/hmp_reset_window_tb.sv \
    --top hmp_reset_window_tb "+test=$test" "+seed=$seed" > "$log" 2>&1 || status=1
  echo "$test, seed $seed:"
  grep -E "WINDOW|^(ring_rst_n|rst_n) at|^power-up with" "$log" || true
  grep -q "^WINDOW PASS" "$log" || status=1
  if grep -q "WINDOW ERROR" "$log"; then status=1; fi
  if [ "$test" = powerup ] && grep -qE "^power-up with .* the second [0-9.]+ ns from clk edge 2" "$log"; then late=1; fi
done

[ $status -eq 0 ] || echo "WINDOW FAIL: a run failed or lacks its pass line"
if [ $late -eq 0 ]; then
  echo "WINDOW FAIL: no powerup run put the second ring_clk edge after ring_rst_n falls behind clk edge 2 after release"
  status=1
fi
exit $status
