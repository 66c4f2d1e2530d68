#!/usr/bin/env bash
# Checks run on every landing
set -uo pipefail
cd "$(dirname "$0")/.."

jobs="${NUM_CORES:-4}"
out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=""

# run one named check and count it
check() {
    local name="$1"
    shift
    echo "=== $name: $*"
    if "$@" > "$out/$name.log" 2>&1; then
        echo "--- $name passed"
        passed=$((passed + 1))
    else
        echo "--- $name FAILED (last lines of $out/$name.log)"
        tail -n 25 "$out/$name.log"
        failed=$((failed + 1))
        failures="$failures $name"
    fi
}

# reference model
check model_tests python3 model/test_model.py

# lock, design, bench, coverage and mutants of both levels
check signoff_lane signoff run signoff/imc_lane.toml --only lock,design,bench,coverage,mutants -j "$jobs" --out build/ci/signoff_lane
check signoff_top signoff run signoff/warthog_imc.toml --only lock,design,bench,coverage,mutants -j "$jobs" --out build/ci/signoff_top

# own verdict scripts on known inputs
check verdicts bash scripts/test_verdicts.sh

# four-state run after reset and the tap read-modify-write bound
check four_state bash scripts/check_four_state.sh
check rmw bash scripts/check_rmw.sh

# partition flow through global placement, with its own checks
check flow_lane make ci-flow NUM_CORES="$jobs"
check floorplan_lane make check-floorplan

# constraints before routing at every level
check early_lane make early-lane
check early_top make early-top TOP_LANE_VIEWS_DIR=build/imc_lane/views_early

echo "ci: failed:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
