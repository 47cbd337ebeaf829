#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}"
OUT="${FOUR_STATE_OUT:-build/four_state}"
PLATFORM_VERILOG="$FLOW_HOME/platforms/asap7/verilog"
CELLS="$PLATFORM_VERILOG/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"

for tool in iverilog vvp python3 timeout; do
    command -v "$tool" >/dev/null || { echo "FOUR-STATE FAIL: missing tool $tool"; exit 1; }
done
mkdir -p "$OUT"

# DESIGN FILES
mapfile -t rtl < <(python3 -c "import json; print('\n'.join(json.load(open('design.json'))['files']))")

# A file named in FOUR_STATE_SUBSTITUTE replaces the design file of the same name, so that the check
# can be seen to fail on a broken copy.
for substitute in ${FOUR_STATE_SUBSTITUTE:-}; do
    found=0
    for i in "${!rtl[@]}"; do
        if [ "$(basename "${rtl[$i]}")" = "$(basename "$substitute")" ]; then
            rtl[$i]="$substitute"
            found=1
        fi
    done
    [ "$found" = 1 ] || { echo "FOUR-STATE FAIL: $substitute replaces no design file"; exit 1; }
    echo "substituted: $substitute"
done

# SRAM MODELS
# Icarus cannot parse the edge path in the kit models' specify blocks, which hold only zero delays and
# timing checks, so the run takes copies without them.
models=(tb/models/fakeram7_128x64.v)
for macro in fakeram7_256x256 fakeram_256x128 fakeram7_256x32; do
    [ -f "$PLATFORM_VERILOG/$macro.v" ] || { echo "FOUR-STATE FAIL: missing $PLATFORM_VERILOG/$macro.v"; exit 1; }
    sed '/^ *specify/,/^ *endspecify/d' "$PLATFORM_VERILOG/$macro.v" > "$OUT/$macro.v"
    models+=("$OUT/$macro.v")
done

# CLOCK GATE MODEL
# The kit has a Verilog model of the R cell only, so the run takes a copy renamed to the L cell that
# the clock-gate wrapper instantiates. The copy drops the timing checks and takes its function from the
# pins, because Icarus 12 leaves the checks' delayed signals undriven.
[ -f "$CELLS" ] || { echo "FOUR-STATE FAIL: missing $CELLS"; exit 1; }
awk '/^`ifdef _udp_def_altos_latch_$/ {keep = 1} keep {print} keep && /^`endif/ {exit}' "$CELLS" > "$OUT/icg_cell.v"
awk '/^module ICGx1_ASAP7_75t_R / {keep = 1; print "`timescale 1ns/10ps"} keep {print} keep && /^endmodule/ {exit}' "$CELLS" \
    | sed -e '/^\s*specify/,/^\s*endspecify/d' -e '/^\s*wire delayed_/d' -e 's/delayed_\(CLK\|ENA\|SE\)/\1/g' \
          -e 's/ICGx1_ASAP7_75t_R/ICGx1_ASAP7_75t_L/' >> "$OUT/icg_cell.v"
grep -q "primitive altos_latch" "$OUT/icg_cell.v" || { echo "FOUR-STATE FAIL: no latch primitive in $CELLS"; exit 1; }
grep -q "module ICGx1_ASAP7_75t_L" "$OUT/icg_cell.v" || { echo "FOUR-STATE FAIL: no ICG model in $CELLS"; exit 1; }

# SIMULATION
for file in "${rtl[@]}" tb/four_state_tb.v; do
    [ -f "$file" ] || { echo "FOUR-STATE FAIL: missing $file"; exit 1; }
done

iverilog -g2012 -s four_state_tb -o "$OUT/four_state.vvp" \
    tb/four_state_tb.v "${rtl[@]}" "${models[@]}" "$OUT/icg_cell.v" 2> "$OUT/compile.log" \
    || { grep -v "Timing checks are not supported" "$OUT/compile.log"; echo "FOUR-STATE FAIL: compile"; exit 1; }

status=0
timeout 600 vvp -n "$OUT/four_state.vvp" > "$OUT/four_state.log" 2>&1 || status=$?
grep -v "^warning: ce_in" "$OUT/four_state.log" || true
echo "SRAM accesses with an unknown address or write enable: $(grep -c "^warning: ce_in" "$OUT/four_state.log" || true)"
if [ "$status" != 0 ] || ! grep -qx "FOUR-STATE PASS" "$OUT/four_state.log"; then
    echo "FOUR-STATE FAIL: simulation exit status $status, log in $OUT/four_state.log"
    exit 1
fi
