#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

FLOORPLAN_ODB="${FLOORPLAN_ODB:-build/flow/results/asap7/ifg/base/2_floorplan.odb}"
PLACED_ODB="${PLACED_ODB:-build/flow/results/asap7/ifg/base/4_place.odb}"
FINAL_ODB="${FINAL_ODB:-build/flow/results/asap7/ifg/eco_dev/7_eco.odb}"
FINAL_SPEF_DIR="${FINAL_SPEF_DIR:-build/signoff/eco_dev-whole/parasitics}"
OUT=build/checks/selftest
MAKE=(make --no-print-directory)

rm -rf "$OUT"
mkdir -p "$OUT"
caught=0

# DAMAGE
# Runs a damage script on a good database and leaves its "damage:" line in $description.
description=""
damage() {
    local name=$1 script=$2 input=$3 output=$4
    shift 4
    mkdir -p "$OUT/$name"
    description=""
    if [ ! -f "$input" ]; then
        echo "SELFTEST $name: MISSED, no good database $input"
        return 1
    fi
    if ! env "$@" ODB="$input" DAMAGED="$output" QT_QPA_PLATFORM=offscreen \
        openroad -exit -no_init -threads 4 "signoff/checks/damage/$script" > "$OUT/$name/damage.log" 2>&1; then
        tail -3 "$OUT/$name/damage.log"
        echo "SELFTEST $name: MISSED, the damage script failed, log in $OUT/$name/damage.log"
        return 1
    fi
    description=$(sed -n 's/^damage: //p' "$OUT/$name/damage.log" | tail -1)
}

# VERDICT
# A check counts only when it exits non-zero and prints its own miss line, because a crash or a
# missing file also exits non-zero.
expect() {
    local name=$1 pattern=$2
    shift 2
    local status=0
    "$@" > "$OUT/$name/check.log" 2>&1 || status=$?
    local line
    line=$(grep -E -m1 "$pattern" "$OUT/$name/check.log" || true)
    if [ "$status" != 0 ] && [ -n "$line" ]; then
        echo "SELFTEST $name: fails on $description as expected: $line"
        caught=$((caught + 1))
    elif [ "$status" = 0 ]; then
        echo "SELFTEST $name: MISSED, the check passed on $description, log in $OUT/$name/check.log"
    else
        echo "SELFTEST $name: MISSED, exit status $status without the miss line on $description, log in $OUT/$name/check.log"
    fi
}

# UTILIZATION
# The target names 3_scan.odb as a prerequisite, which is held old here so that a changed flow
# input never starts a rebuild of the layout.
if damage utilization remove_sram.tcl "$FLOORPLAN_ODB" "$OUT/utilization/$(basename "$FLOORPLAN_ODB")"; then
    expect utilization '^UTILIZATION FAIL: [0-9.]+% against' \
        "${MAKE[@]}" -o "build/flow/results/asap7/ifg/${VARIANT:-base}/3_scan.odb" check-utilization \
        ODB="$OUT/utilization/$(basename "$FLOORPLAN_ODB")"
fi

# SLVT SHARE
if damage slvt slvt_swap.tcl "$PLACED_ODB" "$OUT/slvt/$(basename "$PLACED_ODB")" SWAPS=10000; then
    expect slvt '^SLVT FAIL: [0-9]+ of [0-9]+ cells' \
        "${MAKE[@]}" check-slvt ODB="$OUT/slvt/$(basename "$PLACED_ODB")"
fi

# CONGESTION
region="$(dirname "$PLACED_ODB")/ranking_region.txt"
if damage congestion congest.tcl "$PLACED_ODB" "$OUT/congestion/$(basename "$PLACED_ODB")"; then
    if cp "$region" "$OUT/congestion/"; then
        expect congestion '^(OVERFLOW|RANKING REGION) FAIL: ' \
            env -u REGION "${MAKE[@]}" check-congestion ODB="$OUT/congestion/$(basename "$PLACED_ODB")"
    else
        echo "SELFTEST congestion: MISSED, no ranking region $region"
    fi
fi

# CLOCK TREE
if damage clock clock_leaf.tcl "$FINAL_ODB" "$OUT/clock/$(basename "$FINAL_ODB")"; then
    expect clock '^CLOCK clk(_axil)? registers( and SRAMs)? FAIL at slow: insertion' \
        "${MAKE[@]}" check-clock ODB="$OUT/clock/$(basename "$FINAL_ODB")" SPEF_DIR="$FINAL_SPEF_DIR"
fi

# CLOCK PIN SLEW OF THE GATES
if damage clock-gates gate_clock.tcl "$FINAL_ODB" "$OUT/clock-gates/$(basename "$FINAL_ODB")"; then
    expect clock-gates '^CLOCK slew gates FAIL at typical' \
        "${MAKE[@]}" check-clock ODB="$OUT/clock-gates/$(basename "$FINAL_ODB")" SPEF_DIR="$FINAL_SPEF_DIR"
fi

# SCAN SHIFT
if damage scan scan_enable.tcl "$FINAL_ODB" "$OUT/scan/$(basename "$FINAL_ODB")"; then
    expect scan '^SCAN FAIL: a pattern did not arrive intact' \
        env SCAN_OUT="$OUT/scan/shift" "${MAKE[@]}" check-scan ODB="$OUT/scan/$(basename "$FINAL_ODB")"
fi

# FOUR-STATE
# The register file's read valid loses its reset, so s_axil_rvalid and s_axil_arready stay unknown.
mkdir -p "$OUT/four-state"
description="ifg_axil_regs.v without the reset of read_data_valid"
if perl -0777 -pe 's/if \(axil_reset\) begin\n\s*read_data_valid <= 1.b0;\n\s*end else if \(read_accept\)/if (read_accept)/ or die "no reset of read_data_valid\n"' \
    rtl/ifg_axil_regs.v > "$OUT/four-state/ifg_axil_regs.v"; then
    expect four-state '^FOUR-STATE FAIL: [0-9]+ unknown events on control outputs' \
        env FOUR_STATE_SUBSTITUTE="$OUT/four-state/ifg_axil_regs.v" FOUR_STATE_OUT="$OUT/four-state/run" \
        "${MAKE[@]}" four-state
else
    echo "SELFTEST four-state: MISSED, no broken copy of rtl/ifg_axil_regs.v"
fi

echo "$caught of 7 checks fail on their damaged input"
[ "$caught" = 7 ]
