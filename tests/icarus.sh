#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

# The test named first (tests/NAME_tb.v, top NAME_tb) must end in the line TEST PASS.
TEST="${1:?usage: tests/icarus.sh NAME}"
FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}"
OUT="${TEST_OUT:-build/$TEST}"
PLATFORM_VERILOG="$FLOW_HOME/platforms/asap7/verilog"
CELLS="$PLATFORM_VERILOG/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"

for tool in iverilog vvp python3 timeout; do
    command -v "$tool" >/dev/null || { echo "TEST FAIL: missing tool $tool"; exit 1; }
done
mkdir -p "$OUT"

# DESIGN FILES
# A file named in TEST_SUBSTITUTE replaces the design file of the same name.
mapfile -t rtl < <(python3 -c "import json; print('\n'.join(json.load(open('design.json'))['files']))")
for substitute in ${TEST_SUBSTITUTE:-}; do
    found=0
    for i in "${!rtl[@]}"; do
        if [ "$(basename "${rtl[$i]}")" = "$(basename "$substitute")" ]; then
            rtl[$i]="$substitute"
            found=1
        fi
    done
    [ "$found" = 1 ] || { echo "TEST FAIL: $substitute replaces no design file"; exit 1; }
    echo "substituted: $substitute"
done

# MODELS
# The same copies as the four-state check takes: SRAM models without their specify blocks, and the
# kit's R clock gate renamed to the L cell with its timing checks dropped. The kit's models OR a write
# into the old word, which would keep an unknown floor unknown, so the copies overwrite it instead.
models=(tb/models/fakeram7_128x64.v)
for macro in fakeram7_256x256 fakeram_256x128 fakeram7_256x32; do
    [ -f "$PLATFORM_VERILOG/$macro.v" ] || { echo "TEST FAIL: missing $PLATFORM_VERILOG/$macro.v"; exit 1; }
    sed -e '/^ *specify/,/^ *endspecify/d' -e 's/<= (wd_in) | (mem\[addr_in\]);/<= wd_in;/' \
        "$PLATFORM_VERILOG/$macro.v" > "$OUT/$macro.v"
    grep -q "<= wd_in;" "$OUT/$macro.v" || { echo "TEST FAIL: no write found in $macro.v"; exit 1; }
    models+=("$OUT/$macro.v")
done
[ -f "$CELLS" ] || { echo "TEST FAIL: missing $CELLS"; exit 1; }
awk '/^`ifdef _udp_def_altos_latch_$/ {keep = 1} keep {print} keep && /^`endif/ {exit}' "$CELLS" > "$OUT/icg_cell.v"
awk '/^module ICGx1_ASAP7_75t_R / {keep = 1; print "`timescale 1ns/10ps"} keep {print} keep && /^endmodule/ {exit}' "$CELLS" \
    | sed -e '/^\s*specify/,/^\s*endspecify/d' -e '/^\s*wire delayed_/d' -e 's/delayed_\(CLK\|ENA\|SE\)/\1/g' \
          -e 's/ICGx1_ASAP7_75t_R/ICGx1_ASAP7_75t_L/' >> "$OUT/icg_cell.v"
grep -q "module ICGx1_ASAP7_75t_L" "$OUT/icg_cell.v" || { echo "TEST FAIL: no ICG model in $CELLS"; exit 1; }

# SIMULATION
# TEST_EXTRA names more Verilog files that the test needs, such as a reference copy of a unit.
extra=(${TEST_EXTRA:-})
[ -f "tests/${TEST}_tb.v" ] || { echo "TEST FAIL: missing tests/${TEST}_tb.v"; exit 1; }
iverilog -g2012 -s "${TEST}_tb" -o "$OUT/$TEST.vvp" \
    "tests/${TEST}_tb.v" "${rtl[@]}" "${extra[@]}" "${models[@]}" "$OUT/icg_cell.v" 2> "$OUT/compile.log" \
    || { grep -v "Timing checks are not supported" "$OUT/compile.log"; echo "TEST FAIL: compile"; exit 1; }

status=0
timeout 600 vvp -n "$OUT/$TEST.vvp" > "$OUT/$TEST.log" 2>&1 || status=$?
grep -v "^warning: ce_in" "$OUT/$TEST.log" || true
if [ "$status" != 0 ] || ! grep -qx "TEST PASS" "$OUT/$TEST.log"; then
    echo "TEST FAIL: simulation exit status $status, log in $OUT/$TEST.log"
    exit 1
fi
