#!/usr/bin/env bash
set -u -o pipefail
cd "$(dirname "$0")/.."

placed=build/flow/results/asap7/stettler/base/3_3_place_gp.odb
passed=0
failed=0

step() {
  local name=$1
  shift
  echo "=== $name"
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name passed"
  else
    failed=$((failed + 1))
    echo "=== $name FAILED"
  fi
}

openroad_script() {
  ODB=$placed openroad -no_init -no_splash -threads 2 -exit "$1"
}

step model python3 model/stettler_model.py --selftest
step signoff-sources signoff run signoff/stettler.toml --only lock,design,bench,coverage,mutants -j 4
step flow make flow-ci
step signoff-early signoff run signoff/stettler.toml --early "$placed"
step floorplan openroad_script scripts/check_floorplan.tcl
step reset-four-state scripts/reset_x.sh rtl build/own/reset-ci
step reset-random-start tests/reset/random_start.sh build/own/reset-random
step threshold-voltage openroad_script scripts/check_vt.tcl
step scan-reorder-tail tests/scan/reorder_tail.sh build/own/scan-reorder-tail

# PATCHED RTL
# The power-up test is a pending miss of the frozen RTL, so it runs on the patched copy alone.
step eco-rtl make eco-rtl
step signoff-patch-bench signoff run signoff/stettler_patch.toml --only design,bench -j 4
step power-up-patch tests/reset/power_up.sh build/own/power-up-ci build/eco/rtl
step reset-random-start-patch tests/reset/random_start.sh build/own/reset-random-patch build/eco/rtl
step reset-four-state-patch scripts/reset_x.sh build/eco/rtl build/own/reset-patch-ci
step formal-power-up-patch make eco-formal ECO_FORMAL_TASKS=power_up

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
