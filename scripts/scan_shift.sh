#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."
out=$1
top=$2
shift 2
cells=${SCAN_CELLS:-build/scan/cells.v}
clocks=${SCAN_CLOCKS:-clk reg_clk}
ties=${SCAN_TIES:-scan_en=1 rst_n=1 reg_rst_n=1}
plusargs=${SCAN_PLUSARGS:-}

rm -rf "$out"
mkdir -p "$out"
for file in "$cells" "$@"; do
  if [ ! -f "$file" ]; then
    echo "SCAN SHIFT FAIL $top: no file $file"
    exit 1
  fi
done

# TRACE
start=$(date +%s)
tclsh scripts/scan_shift_trace.tcl -top "$top" -out "$out" -clocks "$clocks" -ties "$ties" \
  -models "$cells scripts/scan_shift_icg.v $(echo macros/*.sv)" -netlists "$*" > "$out/trace.log" 2>&1
trace=$?
cat "$out/trace.log"
traced=$(date +%s)
if [ ! -f "$out/scan_shift_design.sv" ]; then
  echo "SCAN SHIFT FAIL $top: the trace wrote no testbench"
  exit 1
fi

# SHIFT
iverilog -g2012 -o "$out/shift.vvp" -s scan_shift_tb -I "$out" scripts/scan_shift_tb.sv \
  "$out/scan_shift_design.sv" "$out/physical_cells.v" scripts/scan_shift_icg.v "$cells" macros/*.sv "$@" \
  > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; echo "SCAN SHIFT FAIL $top: the testbench does not build"; exit 1; }
built=$(date +%s)
timeout 3600 vvp -n "$out/shift.vvp" $plusargs > "$out/shift.log" 2>&1
grep -v '\$finish' "$out/shift.log"
finished=$(date +%s)

echo "$top: trace $((traced - start)) s, build $((built - traced)) s, shift $((finished - built)) s"
if [ $trace -ne 0 ] || ! grep -q "^SCAN SHIFT PASS" "$out/shift.log" || grep -q "^FAIL" "$out/shift.log"; then
  echo "SCAN SHIFT FAIL $top"
  exit 1
fi
echo "SCAN SHIFT PASS $top"
