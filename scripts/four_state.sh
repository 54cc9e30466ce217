#!/usr/bin/env bash
# Four-state simulation of the RTL after reset, with Icarus Verilog
set -euo pipefail
cd "$(dirname "$0")/.."

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
out=${OUT:-build/checks/four_state}
mkdir -p "$out"
rm -f "$out/four_state.vvp" "$out/four_state.log"

# Design files
files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
for file in $files tests/icg_simulation_model.v tests/four_state_tb.sv; do
  [[ -f $file ]] || { echo "four-state: missing $file" >&2; exit 1; }
done

# Icarus rejects the edge-sensitive path delay in the kit's fakeram models,
# so their specify blocks are stripped into the build folder.
memories=()
for memory in fakeram_256x64 fakeram7_256x256; do
  model=$FLOW_HOME/platforms/asap7/verilog/$memory.v
  [[ -f $model ]] || { echo "four-state: missing $model" >&2; exit 1; }
  sed '/^[[:space:]]*specify/,/^[[:space:]]*endspecify/d' "$model" > "$out/$memory.v"
  memories+=("$out/$memory.v")
done

# Compile and run; arguments go to the bench as plusargs
iverilog -g2012 -s four_state_tb -o "$out/four_state.vvp" $files "${memories[@]}" \
  tests/icg_simulation_model.v tests/four_state_tb.sv 2> "$out/compile.log" || {
  grep -v 'sorry: constant selects' "$out/compile.log" >&2
  exit 1
}
vvp -n "$out/four_state.vvp" "$@" | tee "$out/four_state.log"
! grep -q '^FOUR-STATE FAIL' "$out/four_state.log"
grep -qx 'FOUR-STATE PASS' "$out/four_state.log"
