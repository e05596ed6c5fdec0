#!/usr/bin/env bash
# Four-state power-up check of bvh_top in Icarus: scripts/four_state.sh WORK_DIR [PLUSARG...]
set -euo pipefail

repo=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$1"
work=$(cd "$1" && pwd)
shift
cd "$repo"

mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("designs/bvh_top.json"))["files"]))')

# Icarus warns once per $error in an always_ff, so the compile output goes to a log
iverilog -g2012 -o "$work/four_state.vvp" -s four_state_tb \
  tb/cells/ICGx1_ASAP7_75t_R.sv rtl/models/*.sv "${rtl[@]}" tb/four_state/four_state_tb.sv \
  > "$work/compile.log" 2>&1 || { grep -v "cannot be synthesized" "$work/compile.log" | tail -20; exit 1; }

vvp -n "$work/four_state.vvp" "$@" > "$work/simulation.log" 2>&1 || true
cat "$work/simulation.log"
grep -q "^four state: PASS" "$work/simulation.log"
