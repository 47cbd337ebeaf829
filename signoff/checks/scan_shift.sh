#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}"
OUT="${SCAN_OUT:-build/checks/scan_shift}"
PLATFORM_VERILOG="$FLOW_HOME/platforms/asap7/verilog"
database="${1:-}"

fail() {
    echo "SCAN FAIL: $*"
    exit 1
}
[ -n "$database" ] && [ -f "$database" ] || fail "no database '$database'"
for tool in openroad iverilog vvp timeout; do
    command -v "$tool" >/dev/null || fail "missing tool $tool"
done
rm -rf "$OUT"
mkdir -p "$OUT/models"

# CHAINS AND NETLIST
ODB="$database" SCAN_OUT="$OUT" openroad -exit -no_init -threads 1 signoff/checks/scan_chains.tcl > "$OUT/chains.log" 2>&1 \
    || { tail -3 "$OUT/chains.log"; fail "chain trace, log in $OUT/chains.log"; }
grep -E "^chain|scan flops" "$OUT/chains.log"
[ "$(wc -l < "$OUT/chains.txt")" = 8 ] || fail "the trace found $(wc -l < "$OUT/chains.txt") chains"

# CELL MODELS
# The kit has Verilog models of the R cells only, so the run takes copies renamed to the L and SL
# cells of the netlist. The copies drop the timing sections, because Icarus leaves the delayed
# signals of their timing checks undriven. Flop outputs get a 100 ps delay, since the netlist is
# simulated without delays and the clock tree's buffers would otherwise race the chain's data.
cells=("$PLATFORM_VERILOG"/stdcell/asap7sc7p5t_*_RVT_TT_*.v "$PLATFORM_VERILOG/stdcell/empty.v")
[ "${#cells[@]}" = 6 ] || fail "expected five cell model files and empty.v in $PLATFORM_VERILOG/stdcell"
for file in "${cells[@]}"; do
    [ -f "$file" ] || fail "missing $file"
    for flavor in L SL; do
        awk '/\/\/ Timing/ {skip = 1} /^endmodule/ {skip = 0} !skip' "$file" \
            | sed -e 's/delayed_//g' -e 's/buf (\(QN\?\), int_fwire_\(IQN\?\));/buf #0.1 (\1, int_fwire_\2);/' \
                  -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavor/g" > "$OUT/models/${flavor}_$(basename "$file")"
    done
done
grep -q "buf #0.1 (QN, int_fwire_IQN)" "$OUT/models/L_asap7sc7p5t_SEQ_RVT_TT_220101.v" 2>/dev/null \
    || fail "no flop output delay in the SEQ model copy"

# SRAM MODELS
# Icarus cannot parse the edge paths in the kit models' specify blocks, which hold only zero
# delays and timing checks, so the run takes copies without them.
models=(tb/models/fakeram7_128x64.v)
for macro in fakeram7_256x256 fakeram_256x128 fakeram7_256x32; do
    [ -f "$PLATFORM_VERILOG/$macro.v" ] || fail "missing $PLATFORM_VERILOG/$macro.v"
    sed '/^ *specify/,/^ *endspecify/d' "$PLATFORM_VERILOG/$macro.v" > "$OUT/models/$macro.v"
    models+=("$OUT/models/$macro.v")
done

# SIMULATION
iverilog -g2012 -s scan_shift_tb -o "$OUT/scan_shift.vvp" signoff/checks/scan_shift_tb.v "$OUT/netlist.v" \
    "$OUT"/models/*_asap7sc7p5t_*.v "$OUT"/models/*_empty.v "${models[@]}" > "$OUT/compile.log" 2>&1 \
    || { grep -v "warning" "$OUT/compile.log" | head -20; fail "compile, log in $OUT/compile.log"; }
arguments=()
while read -r chain length parity; do
    arguments+=("+length$chain=$length" "+parity$chain=$parity")
done < "$OUT/chains.txt"
status=0
timeout 3600 vvp -n "$OUT/scan_shift.vvp" "${arguments[@]}" > "$OUT/scan_shift.log" 2>&1 || status=$?
grep -E "^chain|^SCAN" "$OUT/scan_shift.log" || true
if [ "$status" != 0 ] || ! grep -qx "SCAN PASS" "$OUT/scan_shift.log"; then
    fail "simulation exit status $status, log in $OUT/scan_shift.log"
fi
