#!/usr/bin/env bash
# Make targets run one by one, each in full, with a count of passes, listed misses and failures:
# those of make ci, or the targets given as arguments (make signoff's checks of our own). STEP_ARGS
# holds make variables for every step.
set -uo pipefail
cd "$(dirname "$0")/.."

# LISTED MISSES
# A step whose miss signoff/pending lists still runs in full. It counts as a listed miss only when it
# fails with exactly the miss lines given here, and the row named here stands in signoff/pending; a
# pass, or any other miss line, fails CI, so that neither a stale listing nor a new miss goes by.
# The floorplan's utilization on the outline fixed at the RTL freeze of release 1.0 is 45.68%, below
# the 46% starting utilization (row 'utilization'). The placed-design check allows 0.5 and passes.
declare -A listed_row listed_lines
listed_row[check-utilization]=utilization
listed_lines[check-utilization]='UTILIZATION FAIL: 45.68% against 46% +/- 0.25'

# The miss lines of a step's output, sorted: MISS lines, 'NAME FAIL' verdicts and the clock check's
# failing lines.
miss_lines() {
    grep -E '^(MISS |[A-Z][A-Z-]* FAIL|CLOCK [a-z_ ]+ FAIL )' "$1" | sort
}

# STEPS OF make ci
passed=0
failed=0
missed=0
log=$(mktemp)
steps=("$@")
if [ ${#steps[@]} -eq 0 ]; then
    steps=(model-test function bench-1250mhz four-state seeding threshold framing place check-placed early check-utilization
        check-slvt-placed)
fi
read -r -a step_args <<< "${STEP_ARGS:-}"
for step in "${steps[@]}"; do
    echo "=== $step"
    if [ "$step" = check-slvt-placed ]; then
        make --no-print-directory check-slvt ODB=build/flow/results/asap7/ifg/base/4_place.odb "${step_args[@]}" 2>&1 \
            | tee "$log"
    else
        make --no-print-directory "$step" "${step_args[@]}" 2>&1 | tee "$log"
    fi
    status=${PIPESTATUS[0]}
    if [ -n "${listed_row[$step]:-}" ]; then
        row=${listed_row[$step]}
        expected=$(printf '%s\n' "${listed_lines[$step]}" | sort)
        if ! grep -q "^$row " signoff/pending; then
            failed=$((failed + 1))
            echo "FAILED: $step: its miss is listed here, but signoff/pending has no row '$row'"
        elif [ "$status" -eq 0 ]; then
            failed=$((failed + 1))
            echo "FAILED: $step passed, but its miss stands listed (signoff/pending row '$row'): the listing is stale"
        elif [ "$(miss_lines "$log")" = "$expected" ]; then
            missed=$((missed + 1))
            echo "LISTED MISS: $step (signoff/pending row '$row')"
        else
            failed=$((failed + 1))
            echo "FAILED: $step: its miss lines differ from the listed ones (signoff/pending row '$row'):"
            diff <(echo "$expected") <(miss_lines "$log")
        fi
    elif [ "$status" -eq 0 ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        echo "FAILED: $step"
    fi
done
rm -f "$log"

echo "$passed passed, $missed listed misses, $failed failed"
[ "$failed" -eq 0 ]
