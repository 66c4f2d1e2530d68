#!/usr/bin/env bash
# Own verdict scripts on known inputs
set -uo pipefail
cd "$(dirname "$0")/.."

cases=tests/cases
failed=0

# Run one case and compare its exit status and last line
expect() {
    local name=$1 status=$2 pattern=$3
    shift 3
    local output
    output=$("$@" 2>&1)
    local actual=$?
    if [ "$actual" -eq "$status" ] && echo "$output" | tail -n 1 | grep -q "$pattern"; then
        echo "test_verdicts: $name passed"
    else
        echo "test_verdicts: $name FAILED (exit $actual, last line: $(echo "$output" | tail -n 1))"
        failed=1
    fi
}

expect aspect_wide 0 "check_aspect: PASS" python3 scripts/check_aspect.py --def $cases/aspect/wide_2p50.def
expect aspect_tall 1 "check_aspect: FAIL" python3 scripts/check_aspect.py --def $cases/aspect/tall_2p50.def
expect verdict_open 0 "make_signoff: OPEN (ir_hotspots top_aspect)" \
    python3 scripts/signoff_verdict.py $cases/verdict/results.tsv --pending $cases/verdict/pending_open
expect verdict_missing_row 1 "make_signoff: FAIL (top_aspect)" \
    python3 scripts/signoff_verdict.py $cases/verdict/results.tsv --pending $cases/verdict/pending_missing_row
expect verdict_stale_row 1 "make_signoff: FAIL (layout)" \
    python3 scripts/signoff_verdict.py $cases/verdict/results.tsv --pending $cases/verdict/pending_stale_row
expect verdict_no_result 1 "make_signoff: FAIL (top_flow_missing)" \
    python3 scripts/signoff_verdict.py $cases/verdict/results.tsv --pending $cases/verdict/pending_open --expect top_flow_missing
expect ir_margin_clear 0 "ir_hotspots: PASS" python3 scripts/ir_hotspots.py --level case --net VDD --share-mv 12 \
    --fail-on-hot --required-margin-mv 0.25 --voltage $cases/ir_margin/clear_VDD.csv --current $cases/ir_margin/VDD_current.csv
expect ir_margin_near 1 "ir_hotspots: FAIL: the worst pin is +0.22 mV from the threshold" python3 scripts/ir_hotspots.py \
    --level case --net VDD --share-mv 12 --fail-on-hot --required-margin-mv 0.25 \
    --voltage $cases/ir_margin/near_VDD.csv --current $cases/ir_margin/VDD_current.csv

[ $failed -eq 0 ] && echo "test_verdicts: PASS" || { echo "test_verdicts: FAIL"; exit 1; }
