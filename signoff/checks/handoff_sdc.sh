#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

export FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}"
OUT="${HANDOFF_OUT:-build/checks/handoff_sdc}"
views="${1:-}"
signoff="${2:-}"
damage="${3:-}"
tolerance_ps=1
compared=0
misses=0

stop() {
    echo "HANDOFF SDC FAIL: $*"
    exit 1
}

miss() {
    echo "HANDOFF SDC FAIL $*"
    misses=$((misses + 1))
}

[ -n "$views" ] && [ -d "$views" ] || stop "no views folder '$views'"
[ -n "$signoff" ] && [ -f "$signoff/report.json" ] || stop "no sign-off report '$signoff/report.json'"
[ -z "$damage" ] || [ "$damage" = "--damage" ] || stop "unknown option '$damage'"
for tool in sta python3 sha256sum; do
    command -v "$tool" >/dev/null || stop "missing tool $tool"
done
rm -rf "$OUT"
mkdir -p "$OUT"

# SIGN-OFF FIGURES
figure() {
    python3 - "$signoff/report.json" "$1" <<'EOF'
import json, math, sys
figures = json.load(open(sys.argv[1])).get("figures", {})
value = figures.get(sys.argv[2])
if not isinstance(value, (int, float)) or isinstance(value, bool) or not math.isfinite(value):
    sys.exit(1)
print(value * 1000)
EOF
}

# The database that sign-off judged, by its hash among the report's inputs.
judged() {
    python3 - "$signoff/report.json" "$1" <<'EOF'
import json, sys
inputs = json.load(open(sys.argv[1])).get("inputs", {})
names = [name for name, digest in inputs.items() if name.endswith(".odb") and digest == sys.argv[2]]
if not names:
    sys.exit(1)
print(names[0])
EOF
}

# DAMAGE
# The spectrum input's hold budget is lowered by 20 ps in a copy of the func constraints.
sdc_dir="$views"
if [ -n "$damage" ]; then
    sdc_dir="$OUT/damaged"
    mkdir -p "$sdc_dir"
    cp "$views/ifg_shift.sdc" "$sdc_dir/" || stop "missing $views/ifg_shift.sdc"
    python3 - "$views/ifg_func.sdc" "$sdc_dir/ifg_func.sdc" <<'EOF' || stop "cannot damage $views/ifg_func.sdc"
import re, sys
text = open(sys.argv[1]).read()
pattern = re.compile(r"^set_input_delay 0\.000 (-clock \[get_clocks \{clk\}\] -min .*\[get_ports \{s_axis_t\w+(\[\d+\])?\}\])$", re.M)
text, count = pattern.subn(r"set_input_delay -20.000 \1", text)
if count < 2:
    sys.exit(f"only {count} spectrum input lines with a hold budget of 0")
open(sys.argv[2], "w").write(text)
print(f"damage: {count} spectrum inputs of ifg_func.sdc with a minimum input delay of -20 ps instead of 0")
EOF
fi

# COMPARISONS
# One plain sta session a mode and corner, on the views alone.
for mode in func shift; do
    sdc="$sdc_dir/ifg_$mode.sdc"
    if [ ! -f "$sdc" ]; then
        for corner in SS FF; do
            for check in setup hold; do
                miss "$mode $corner $check: missing $sdc"
                compared=$((compared + 1))
            done
        done
        continue
    fi

    # /opt/signoff/sdc.tcl is on this machine, so a sourced file would still read here.
    if grep -nE '^\s*(source|include|read_sdc)\b|/opt/signoff|at_mean_arrival|mean_clock_arrival' "$sdc"; then
        miss "$mode: $sdc reads another file or calls the sign-off helper"
    fi
    digest=$(sed -n 's/^# Database sha256 \([0-9a-f]\{64\}\)$/\1/p' "$sdc")
    if [ -z "$digest" ]; then
        miss "$mode: no database hash in the header of $sdc"
    elif name=$(judged "$digest"); then
        echo "HANDOFF SDC PASS $mode database: the one that sign-off judged ($name)"
    else
        miss "$mode: the database of $sdc is none of sign-off's inputs"
    fi

    for corner in SS FF; do
        netlist="$views/ifg.v"
        spef="$views/ifg_$corner.spef"
        log="$OUT/${mode}_$corner.log"
        status=0
        if [ -f "$netlist" ] && [ -f "$spef" ]; then
            NETLIST="$netlist" SPEF="$spef" SDC="$sdc" CORNER="$corner" \
                sta -no_init -no_splash -exit signoff/checks/handoff_sdc.tcl > "$log" 2>&1 || status=$?
        else
            echo "missing $netlist or $spef" > "$log"
            status=missing
        fi
        if [ "$status" != 0 ] || grep -qE '^(Warning|Error)' "$log"; then
            grep -E '^(Warning|Error)|^missing' "$log" | head -5
            for check in setup hold; do
                miss "$mode $corner $check: sta exited with $status or warned, log in $log"
                compared=$((compared + 1))
            done
            continue
        fi
        for check in setup hold; do
            compared=$((compared + 1))
            ours=$(sed -n "s/^worst $check \(-\?[0-9.]\+\) ps$/\1/p" "$log")
            key="${check}_slack_${mode}_${corner}_ns"
            if [ -z "$ours" ]; then
                miss "$mode $corner $check: no worst $check slack in $log"
                continue
            fi
            if ! theirs=$(figure "$key"); then
                miss "$mode $corner $check: no figure $key in $signoff/report.json"
                continue
            fi
            line=$(python3 -c "
import sys
ours, theirs, tolerance = map(float, sys.argv[1:])
difference = ours - theirs
verdict = 'PASS' if abs(difference) <= tolerance else 'FAIL'
print(f'{verdict} {ours:.3f} ps, sign-off {theirs:.3f} ps, difference {difference:+.3f} ps')
" "$ours" "$theirs" "$tolerance_ps")
            verdict=${line%% *}
            if [ "$verdict" = PASS ]; then
                echo "HANDOFF SDC PASS $mode $corner $check: ${line#* }"
            else
                miss "$mode $corner $check: ${line#* }"
            fi
        done
    done
done

# SUMMARY
if [ "$compared" != 8 ]; then
    stop "$compared comparisons instead of 8"
elif [ "$misses" != 0 ]; then
    stop "$misses misses; worst slacks must be within $tolerance_ps ps of sign-off's at SS and FF in both modes"
fi
echo "HANDOFF SDC PASS: 8 of 8 worst slacks within $tolerance_ps ps of sign-off's, on the database that sign-off judged"
