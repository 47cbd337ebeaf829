#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

export FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}"
OUT="${HANDOFF_OUT:-build/checks/handoff_sdc}"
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

# ARGUMENTS
# handoff_sdc.sh VIEWS GRADE=SIGNOFF_DIR ... [--damage hold|grade]
# Every grade of flow/grade_*.sdc needs the folder of a sign-off run at that grade.
views="${1:-}"
[ -n "$views" ] && [ -d "$views" ] || stop "no views folder '$views'"
shift
declare -A signoff
damage=""
while [ $# -gt 0 ]; do
    case $1 in
        --damage)
            damage="${2:-}"
            [ "$damage" = hold ] || [ "$damage" = grade ] || stop "--damage takes hold or grade, not '$damage'"
            shift 2
            ;;
        *=*)
            signoff[${1%%=*}]=${1#*=}
            shift
            ;;
        *)
            stop "unknown argument '$1'"
            ;;
    esac
done
grades=()
for file in flow/grade_*.sdc; do
    grade=${file#flow/grade_}
    grades+=("${grade%.sdc}")
done
[ ${#grades[@]} -ge 1 ] && [ -f "flow/grade_${grades[0]}.sdc" ] || stop "no speed grade file flow/grade_*.sdc"
for grade in "${grades[@]}"; do
    [ -n "${signoff[$grade]:-}" ] || stop "no sign-off folder for the $grade grade (give $grade=DIR)"
    [ -f "${signoff[$grade]}/report.json" ] || stop "no sign-off report '${signoff[$grade]}/report.json'"
done
for grade in "${!signoff[@]}"; do
    [ -f "flow/grade_$grade.sdc" ] || stop "no speed grade file flow/grade_$grade.sdc for '$grade=${signoff[$grade]}'"
done
for tool in sta python3 sha256sum; do
    command -v "$tool" >/dev/null || stop "missing tool $tool"
done
rm -rf "$OUT"
mkdir -p "$OUT"

# SIGN-OFF FIGURES
figure() {
    python3 - "$1/report.json" "$2" <<'EOF'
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
    python3 - "$1/report.json" "$2" <<'EOF'
import json, sys
inputs = json.load(open(sys.argv[1])).get("inputs", {})
names = [name for name, digest in inputs.items() if name.endswith(".odb") and digest == sys.argv[2]]
if not names:
    sys.exit(1)
print(names[0])
EOF
}

# The clk period of a hand-off SDC, in ps.
period() {
    python3 - "$1" <<'EOF'
import re, sys
found = re.findall(r"^create_clock -name clk -period ([0-9.]+) ", open(sys.argv[1]).read(), re.M)
if len(found) != 1:
    sys.exit(1)
print(found[0])
EOF
}

# DAMAGE
# hold: the spectrum input's hold budget is lowered by 20 ps in each grade's func constraints.
# grade: the func constraints of two grades change places.
sdc_dir="$views"
if [ -n "$damage" ]; then
    sdc_dir="$OUT/damaged"
    mkdir -p "$sdc_dir"
    cp "$views/ifg_shift.sdc" "$sdc_dir/" || stop "missing $views/ifg_shift.sdc"
    for grade in "${grades[@]}"; do
        cp "$views/ifg_func_$grade.sdc" "$sdc_dir/" || stop "missing $views/ifg_func_$grade.sdc"
    done
fi
if [ "$damage" = hold ]; then
    for grade in "${grades[@]}"; do
        python3 - "$sdc_dir/ifg_func_$grade.sdc" <<'EOF' || stop "cannot damage $views/ifg_func_$grade.sdc"
import re, sys
text = open(sys.argv[1]).read()
pattern = re.compile(r"^set_input_delay 0\.000 (-clock \[get_clocks \{clk\}\] -min .*\[get_ports \{s_axis_t\w+(\[\d+\])?\}\])$", re.M)
text, count = pattern.subn(r"set_input_delay -20.000 \1", text)
if count < 2:
    sys.exit(f"only {count} spectrum input lines with a hold budget of 0")
open(sys.argv[1], "w").write(text)
print(f"damage: {count} spectrum inputs of {sys.argv[1].rsplit('/', 1)[-1]} with a minimum input delay of -20 ps instead of 0")
EOF
    done
elif [ "$damage" = grade ]; then
    [ ${#grades[@]} -ge 2 ] || stop "one speed grade only, nothing to swap"
    first=${grades[0]}
    second=${grades[1]}
    mv "$sdc_dir/ifg_func_$first.sdc" "$sdc_dir/swap.sdc"
    mv "$sdc_dir/ifg_func_$second.sdc" "$sdc_dir/ifg_func_$first.sdc"
    mv "$sdc_dir/swap.sdc" "$sdc_dir/ifg_func_$second.sdc"
    echo "damage: ifg_func_$first.sdc and ifg_func_$second.sdc swapped"
fi

# SESSIONS
# One plain sta session a constraint file and corner, on the views alone. The shift constraints
# are the same at every grade, so they are timed once and compared with each grade's run.
session() {
    local sdc=$1 corner=$2 log=$3 status=0
    local netlist="$views/ifg.v" spef="$views/ifg_$corner.spef"
    if [ ! -f "$sdc" ]; then
        echo "missing $sdc" > "$log"
    elif [ -f "$netlist" ] && [ -f "$spef" ]; then
        NETLIST="$netlist" SPEF="$spef" SDC="$sdc" CORNER="$corner" \
            sta -no_init -no_splash -exit signoff/checks/handoff_sdc.tcl > "$log" 2>&1 || status=$?
        echo "exit $status" >> "$log"
    else
        echo "missing $netlist or $spef" > "$log"
    fi
}

sources=(shift)
for grade in "${grades[@]}"; do
    sources+=("func_$grade")
done
for source in "${sources[@]}"; do
    sdc="$sdc_dir/ifg_$source.sdc"
    [ -f "$sdc" ] || continue

    # /opt/signoff/sdc.tcl is on this machine, so a sourced file would still read here.
    if grep -nE '^\s*(source|include|read_sdc)\b|/opt/signoff|at_mean_arrival|mean_clock_arrival' "$sdc"; then
        miss "$source: $sdc reads another file or calls the sign-off helper"
    fi
    for corner in SS FF; do
        session "$sdc" "$corner" "$OUT/${source}_$corner.log"
    done
done

# COMPARISONS
# Each grade's func constraints and the shift constraints against the sign-off run at that grade.
compare() {
    local grade=$1 source=$2 mode=$3
    local folder=${signoff[$grade]} sdc="$sdc_dir/ifg_$source.sdc" label="$grade $mode"
    if [ ! -f "$sdc" ]; then
        miss "$label: missing $sdc"
        compared=$((compared + 4))
        return
    fi

    digest=$(sed -n 's/^# Database sha256 \([0-9a-f]\{64\}\)$/\1/p' "$sdc")
    if [ -z "$digest" ]; then
        miss "$label database: no database hash in the header of $sdc"
    elif name=$(judged "$folder" "$digest"); then
        echo "HANDOFF SDC PASS $label database: the one that sign-off judged ($name in $folder)"
    else
        miss "$label database: the database of $sdc is none of the inputs of $folder"
    fi

    for corner in SS FF; do
        log="$OUT/${source}_$corner.log"
        if ! grep -qx 'exit 0' "$log" || grep -qE '^(Warning|Error)' "$log"; then
            grep -E '^(Warning|Error)|^missing|^exit' "$log" | head -5
            for check in setup hold; do
                miss "$label $corner $check: sta failed or warned, log in $log"
                compared=$((compared + 1))
            done
            continue
        fi
        for check in setup hold; do
            compared=$((compared + 1))
            ours=$(sed -n "s/^worst $check \(-\?[0-9.]\+\) ps$/\1/p" "$log")
            key="${check}_slack_${mode}_${corner}_ns"
            if [ -z "$ours" ]; then
                miss "$label $corner $check: no worst $check slack in $log"
                continue
            fi
            if ! theirs=$(figure "$folder" "$key"); then
                miss "$label $corner $check: no figure $key in $folder/report.json"
                continue
            fi
            line=$(python3 -c "
import sys
ours, theirs, tolerance = map(float, sys.argv[1:])
difference = ours - theirs
verdict = 'PASS' if abs(difference) <= tolerance else 'FAIL'
print(f'{verdict} {ours:.3f} ps, sign-off {theirs:.3f} ps, difference {difference:+.3f} ps')
" "$ours" "$theirs" "$tolerance_ps")
            if [ "${line%% *}" = PASS ]; then
                echo "HANDOFF SDC PASS $label $corner $check: ${line#* }"
            else
                miss "$label $corner $check: ${line#* }"
            fi
        done
    done
}

for grade in "${grades[@]}"; do
    folder=${signoff[$grade]}

    # CLOCK PERIOD
    # The grade's file, the hand-off constraints and the sign-off run must agree on the clk period,
    # so that a run at the other grade is not taken for this one.
    graded=$(sed -n 's/^set clk_period \([0-9.]\+\)$/\1/p' "flow/grade_$grade.sdc")
    ours=$(period "$sdc_dir/ifg_func_$grade.sdc" 2>/dev/null) || ours=""
    theirs=$(figure "$folder" period_clk_ns) || theirs=""
    if [ -z "$graded" ] || [ -z "$ours" ] || [ -z "$theirs" ]; then
        miss "$grade clk period: cannot read it from flow/grade_$grade.sdc ('$graded'), ifg_func_$grade.sdc ('$ours') or the figure period_clk_ns of $folder/report.json ('$theirs')"
    elif python3 -c "import sys; values = [float(value) for value in sys.argv[1:]]; sys.exit(max(values) - min(values) > 0.001)" "$graded" "$ours" "$theirs"; then
        echo "HANDOFF SDC PASS $grade clk period: $ours ps in ifg_func_$grade.sdc, as in flow/grade_$grade.sdc and in the sign-off run $folder"
    else
        miss "$grade clk period: $ours ps in ifg_func_$grade.sdc, $graded ps in flow/grade_$grade.sdc, $theirs ps in the sign-off run $folder"
    fi

    compare "$grade" "func_$grade" func
    compare "$grade" shift shift
done

# SUMMARY
expected=$((8 * ${#grades[@]}))
if [ "$compared" != "$expected" ]; then
    stop "$compared comparisons instead of $expected"
elif [ "$misses" != 0 ]; then
    stop "$misses misses; worst slacks must be within $tolerance_ps ps of the grade's sign-off run at SS and FF in both modes, with its clk period and database"
fi
echo "HANDOFF SDC PASS: $expected of $expected worst slacks within $tolerance_ps ps of sign-off's at ${grades[*]}, each grade with its own clk period, on the database that sign-off judged"
