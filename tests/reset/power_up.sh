#!/usr/bin/env bash
set -u -o pipefail
cd "$(dirname "$0")/../.."

out=${1:-build/own/reset-power-up}
rtl=${2:-rtl}
run="+test=config +seed=5 +gaps=20 +stall=20"
status=0

# Power-up states of power_up_tb.sv, each one bench run
states=(
  black_in_flight
  red_in_flight
  last_row_2045
  grant_at_start
  all_high
)

fail() {
  echo "POWER-UP FAIL: $*"
  exit 1
}

for tool in verilator python3 make; do
  command -v $tool > /dev/null || fail "no $tool"
done
rm -rf "$out"
mkdir -p "$out"

# The design's own file list, taken from another folder for a patched copy
files=$(python3 -c "import json, sys; print(' '.join(f.replace('rtl/', sys.argv[1] + '/', 1) for f in json.load(open('design.json'))['files']))" "$rtl") \
  || fail "cannot read the file list in design.json"

# Every variable that a state does not set starts at zero.
# shellcheck disable=SC2086
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 \
  --x-initial unique --x-assign unique --top-module power_up_tb -Mdir "$out/obj" -o bench \
  tests/models/ICGx1_ASAP7_75t_L.v "$rtl"/models/fakeram7_64x256.sv "$rtl"/models/fakeram_256x64.sv \
  "$rtl"/models/fakeram_256x128.sv $files tb/stettler_tb.sv tests/reset/power_up_tb.sv > "$out/build.log" 2>&1 \
  || fail "verilator could not build the bench on $rtl (see $out/build.log)"

for state in "${states[@]}"; do
  log="$out/$state.log"
  # shellcheck disable=SC2086
  timeout 300 "$out/obj/bench" +power_up=$state $run +period_ns=0.889 > "$log" 2>&1
  code=$?
  last=$(grep -v '^- ' "$log" | grep . | tail -1)
  if [ $code -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|ERROR\|%Error' "$log"; then
    echo "PASS $state"
  else
    echo "FAIL $state ($(grep -c '^ERROR' "$log") errors, see $log)"
    status=1
  fi
done

if [ $status -ne 0 ]; then
  echo "POWER-UP FAIL: $rtl, $run"
else
  echo "POWER-UP PASS: $rtl, $run"
fi
exit $status
