#!/usr/bin/env bash
# Builds fep_engine with the macro models and the kit's cell models in Icarus
# and runs the four-state reset check. Extra arguments go to the simulator.
set -euo pipefail
cd "$(dirname "$0")/.."
out=build/reset_x
mkdir -p "$out"
cells="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
iverilog -g2012 -o "$out/sim" -s reset_x_tb rtl/fep_pkg.sv $(ls rtl/*.sv | grep -v fep_pkg) macros/*.sv "$cells" \
  scripts/reset_x_tb.v > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; exit 1; }
vvp -n "$out/sim" "$@" | tee "$out/run.log"
grep -q "^RESET X PASS" "$out/run.log"
