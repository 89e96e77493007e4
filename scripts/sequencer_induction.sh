#!/usr/bin/env bash
# Sequencer: the RTL after proc and opt against the same RTL after Yosys synth, by equivalence
# points. It prints which points equiv_simple fails combinationally and whether equiv_induct then
# proves every point, and exits non-zero unless all are proven.
# Usage: scripts/sequencer_induction.sh [GATE_SOURCE] [WORK_DIR]
# GATE_SOURCE defaults to rtl/sequencer.sv; a changed copy there shows the probe failing.
set -euo pipefail
gate_source=${1:-rtl/sequencer.sv}
work=${2:-build/sequencer_induction}
mkdir -p "$work"
common="tests/models/ICGx1_ASAP7_75t_L.v rtl/clock_gate.sv"
for side in gold gate; do
  source_file=rtl/sequencer.sv
  steps="proc; flatten; opt -full; memory_map; opt -full"
  if [ "$side" = gate ]; then
    source_file=$gate_source
    steps="synth -top sequencer -flatten"
  fi
  yosys -q -p "read_slang --top sequencer -G WINDOW_WIDTH=3 --single-unit --ignore-assertions --ignore-timing \
    -Irtl rtl/stettler_pkg.sv $common $source_file; setattr -unset init; hierarchy -top sequencer; \
    setattr -mod -unset keep_hierarchy; setattr -unset keep_hierarchy; $steps; rename sequencer $side; \
    write_rtlil $work/$side.il"
done
yosys -p "read_rtlil $work/gold.il; read_rtlil $work/gate.il; equiv_make gold gate equiv; hierarchy -top equiv; \
  async2sync; equiv_simple -seq 1; equiv_induct; equiv_status" > "$work/equiv.log" 2>&1 || true
echo "Points that equiv_simple leaves unproven (registers, by name):"
awk '/Trying to prove/{t=$0} /failed\./{print t}' "$work/equiv.log" | sed 's/.*for \\//; s/:ezsat//; s/\[.*//; s/ .*//' \
  | sort | uniq -c | sort -rn
if status=$(grep -A2 "Executing EQUIV_STATUS" "$work/equiv.log" | grep -E "are proven and 0 are unproven"); then
  echo "$status"
  echo "SEQUENCER INDUCTION PASS"
else
  grep -A3 "Executing EQUIV_STATUS" "$work/equiv.log" || echo "no equiv_status report in $work/equiv.log"
  echo "SEQUENCER INDUCTION FAIL"
  exit 1
fi
