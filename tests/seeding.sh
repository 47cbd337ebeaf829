#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}"
OUT="${SEEDING_OUT:-build/seeding}"
PLATFORM_VERILOG="$FLOW_HOME/platforms/asap7/verilog"
CELLS="$PLATFORM_VERILOG/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"

for tool in iverilog vvp python3 timeout; do
    command -v "$tool" >/dev/null || { echo "SEEDING FAIL: missing tool $tool"; exit 1; }
done
mkdir -p "$OUT"

# DESIGN FILES
# A file named in SEEDING_SUBSTITUTE replaces the design file of the same name.
mapfile -t rtl < <(python3 -c "import json; print('\n'.join(json.load(open('design.json'))['files']))")
for substitute in ${SEEDING_SUBSTITUTE:-}; do
    found=0
    for i in "${!rtl[@]}"; do
        if [ "$(basename "${rtl[$i]}")" = "$(basename "$substitute")" ]; then
            rtl[$i]="$substitute"
            found=1
        fi
    done
    [ "$found" = 1 ] || { echo "SEEDING FAIL: $substitute replaces no design file"; exit 1; }
    echo "substituted: $substitute"
done

# MODELS
# The same copies as the four-state check takes: SRAM models without their specify blocks, and the
# kit's R clock gate renamed to the L cell with its timing checks dropped. The kit's models OR a write
# into the old word, which would keep an unknown floor unknown, so the copies overwrite it instead.
models=(tb/models/fakeram7_128x64.v)
for macro in fakeram7_256x256 fakeram_256x128 fakeram7_256x32; do
    [ -f "$PLATFORM_VERILOG/$macro.v" ] || { echo "SEEDING FAIL: missing $PLATFORM_VERILOG/$macro.v"; exit 1; }
    sed -e '/^ *specify/,/^ *endspecify/d' -e 's/<= (wd_in) | (mem\[addr_in\]);/<= wd_in;/' \
        "$PLATFORM_VERILOG/$macro.v" > "$OUT/$macro.v"
    grep -q "<= wd_in;" "$OUT/$macro.v" || { echo "SEEDING FAIL: no write found in $macro.v"; exit 1; }
    models+=("$OUT/$macro.v")
done
[ -f "$CELLS" ] || { echo "SEEDING FAIL: missing $CELLS"; exit 1; }
awk '/^`ifdef _udp_def_altos_latch_$/ {keep = 1} keep {print} keep && /^`endif/ {exit}' "$CELLS" > "$OUT/icg_cell.v"
awk '/^module ICGx1_ASAP7_75t_R / {keep = 1; print "`timescale 1ns/10ps"} keep {print} keep && /^endmodule/ {exit}' "$CELLS" \
    | sed -e '/^\s*specify/,/^\s*endspecify/d' -e '/^\s*wire delayed_/d' -e 's/delayed_\(CLK\|ENA\|SE\)/\1/g' \
          -e 's/ICGx1_ASAP7_75t_R/ICGx1_ASAP7_75t_L/' >> "$OUT/icg_cell.v"
grep -q "module ICGx1_ASAP7_75t_L" "$OUT/icg_cell.v" || { echo "SEEDING FAIL: no ICG model in $CELLS"; exit 1; }

# SIMULATION
iverilog -g2012 -s seeding_tb -o "$OUT/seeding.vvp" \
    tests/seeding_tb.v "${rtl[@]}" "${models[@]}" "$OUT/icg_cell.v" 2> "$OUT/compile.log" \
    || { grep -v "Timing checks are not supported" "$OUT/compile.log"; echo "SEEDING FAIL: compile"; exit 1; }

status=0
timeout 600 vvp -n "$OUT/seeding.vvp" > "$OUT/seeding.log" 2>&1 || status=$?
grep -v "^warning: ce_in" "$OUT/seeding.log" || true
if [ "$status" != 0 ] || ! grep -qx "SEEDING PASS" "$OUT/seeding.log"; then
    echo "SEEDING FAIL: simulation exit status $status, log in $OUT/seeding.log"
    exit 1
fi
