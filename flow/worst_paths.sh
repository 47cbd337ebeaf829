#!/bin/bash
set -euo pipefail

fail() {
    echo "WORST PATHS FAIL: $*" >&2
    exit 1
}

[ $# -eq 3 ] || fail "usage: flow/worst_paths.sh SIGNOFF_DIR DATABASE OUTPUT"
signoff=$(realpath "$1")
database=$(realpath "$2")
output=$(realpath -m "$3")
root=$(dirname "$(dirname "$(realpath "$0")")")
work=${WORK:-$(dirname "$output")/sessions}

# SIGN-OFF RUN
report=$signoff/report.json
[ -s "$report" ] || fail "$report is missing"
[ -s "$database" ] || fail "$database is missing"
verdict=$(grep -o '"verdict": "[A-Z]*"' "$report" | cut -d'"' -f4) || fail "$report has no verdict"
for mode in func shift; do
    for corner in SS FF; do
        for file in setup.rpt hold.rpt sta.tcl effective.sdc sta.log; do
            [ -s "$signoff/timing/$mode/$corner/$file" ] || fail "$signoff/timing/$mode/$corner/$file is missing"
        done
        grep -q "^SCRIPT FINISHED" "$signoff/timing/$mode/$corner/sta.log" \
            || fail "sign-off's $mode $corner session did not finish"
    done
done
for corner in SS FF; do
    [ -s "$signoff/parasitics/$corner.spef" ] || fail "$signoff/parasitics/$corner.spef is missing"
done

# The paths are timed again here, so the database and the checkout's SDC files must be those
# that the sign-off run judged, the speed grade's file among them. Either grade's run will do.
database_hash=$(sha256sum "$database" | cut -d' ' -f1)
grep -q "\.odb\": \"$database_hash\"" "$report" || fail "$database is not the database that $report judged"
grade_files=$({ grep -o '"flow/grade_[0-9a-z]*\.sdc":' "$report" || true; } | tr -d '":' | sort -u)
[ "$(echo "$grade_files" | grep -c .)" -eq 1 ] \
    || fail "$report names $(echo "$grade_files" | grep -c .) speed grade files (flow/grade_*.sdc), one expected"
for sdc in "$grade_files" flow/ifg_func.sdc flow/ifg_shift.sdc; do
    [ -f "$root/$sdc" ] || fail "$report judged $sdc, which this checkout lacks"
    sdc_hash=$(sha256sum "$root/$sdc" | cut -d' ' -f1)
    grep -q "\"$sdc\": \"$sdc_hash\"" "$report" || fail "$sdc is not the file that $report judged"
done

# SESSIONS
# Setup at SS and hold at FF, one openroad session a mode and corner as in sign-off.
for session in func-SS func-FF shift-SS shift-FF; do
    mkdir -p "$work/$session"
    (cd "$work/$session" && SIGNOFF_DIR=$signoff ODB=$database MODE=${session%-*} CORNER=${session#*-} \
        EXCERPTS=$work/$session/excerpts.txt QT_QPA_PLATFORM=offscreen \
        openroad -exit -no_init -threads "${NUM_CORES:-4}" "$root/flow/worst_paths.tcl") \
        > "$work/$session.log" 2>&1 || fail "the $session session failed, see $work/$session.log"
done

# EXCERPTS
{
    echo "Sign-off run $signoff ($verdict) at the speed grade of $grade_files, database $database"
    echo
    for session in func-SS func-FF shift-SS shift-FF; do
        cat "$work/$session/excerpts.txt"
    done
} > "$output"
excerpts=$(grep -c '^== ' "$output" || true)
slacks=$(grep -c 'slack (' "$output" || true)
[ "$excerpts" -eq 18 ] && [ "$slacks" -eq 18 ] || fail "$excerpts excerpts and $slacks slacks in $output, 18 expected"
awk '/^== / { title = substr($0, 4) } /slack \(/ { printf "%-36s %9s ps %s\n", title, $1, $3 }' "$output"
echo "WORST PATHS PASS: 18 excerpts in $output"
