#!/usr/bin/env bash
set -u -o pipefail
cd "$(dirname "$0")/../.."

out=${1:-build/own/reset-random}
rtl=${2:-rtl}
seeds=${SEEDS:-"1 2 3"}
status=0

fail() {
  echo "RANDOM START FAIL: $*"
  exit 1
}

for tool in verilator python3 make; do
  command -v $tool > /dev/null || fail "no $tool"
done
rm -rf "$out"
mkdir -p "$out"

# The bench's own file list and runs, from design.json, with the files taken from another folder for a patched copy
files=$(python3 -c "import json, sys; print(' '.join(f.replace('rtl/', sys.argv[1] + '/', 1) for f in json.load(open('design.json'))['files']))" "$rtl") \
  || fail "cannot read the file list in design.json"
mapfile -t runs < <(python3 -c "import json; print('\n'.join(json.load(open('design.json'))['bench']['plusargs']))") \
  || fail "cannot read the bench runs in design.json"
[ ${#runs[@]} -gt 0 ] || fail "design.json lists no bench run"

# Every variable starts from the value that +verilator+rand+reset picks at run time.
# shellcheck disable=SC2086
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 \
  --x-initial unique --x-assign unique --top-module stettler_tb -Mdir "$out/obj" -o bench \
  tests/models/ICGx1_ASAP7_75t_L.v "$rtl"/models/fakeram7_64x256.sv "$rtl"/models/fakeram_256x64.sv \
  "$rtl"/models/fakeram_256x128.sv $files tb/*.sv > "$out/build.log" 2>&1 \
  || fail "verilator could not build the bench on $rtl (see $out/build.log)"

# Each run from random starts with fixed seeds, so that a failure repeats
for run in "${runs[@]}"; do
  name=$(echo "$run" | tr -d '+' | tr ' ' ',')
  for seed in $seeds; do
    log="$out/$name.seed$seed.log"
    # shellcheck disable=SC2086
    timeout 300 "$out/obj/bench" +verilator+rand+reset+2 +verilator+seed+$seed $run +period_ns=0.889 > "$log" 2>&1
    code=$?
    last=$(grep -v '^- ' "$log" | grep . | tail -1)
    if [ $code -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|ERROR\|%Error' "$log"; then
      echo "PASS $name from random start $seed"
    else
      echo "FAIL $name from random start $seed ($log)"
      status=1
    fi
  done
done

if [ $status -ne 0 ]; then
  echo "RANDOM START FAIL: $rtl"
else
  echo "RANDOM START PASS: $rtl"
fi
exit $status
