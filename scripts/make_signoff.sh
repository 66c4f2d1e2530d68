#!/usr/bin/env bash
# Full rebuild and sign-off of both levels
set -uo pipefail
cd "$(dirname "$0")/.."

# The thread counts of the handed-off runs (L8 at 10, T12 at 8): runs repeat exactly only at a fixed count
lane_threads=${LANE_THREADS:-10}
top_threads=${TOP_THREADS:-8}
jobs=${SIGNOFF_JOBS:-6}
build=${BUILD:-build}
run=${RUN:-make-signoff-$(git rev-parse --short HEAD)}
log_dir=$build/make_signoff
mkdir -p "$log_dir"
results=$log_dir/results.tsv
pending=${PENDING:-signoff/pending}
: > "$results"
started=$SECONDS

# Run one stage, time it and keep its result; the verdict script classifies it at the end
stage() {
    local name=$1
    shift
    local begin=$SECONDS
    echo "make_signoff: $name started, log $log_dir/$name.log"
    "$@" > "$log_dir/$name.log" 2>&1
    local status=$?
    local minutes=$(( (SECONDS - begin + 30) / 60 ))
    local kind=check verdict=""
    case "$name" in
        lane_flow|top_flow|handoff) kind=flow ;;
        signoff_*)
            kind=signoff
            verdict=$(grep -o "SIGNOFF [A-Z]*" "$log_dir/$name.log" | tail -n 1)
            ;;
    esac
    printf '%s\t%s\t%d\t%s\t%d\n' "$name" "$kind" "$status" "$verdict" "$minutes" >> "$results"
    printf '%-28s %-22s %4d min\n' "$name" "${verdict:-exit $status}" "$minutes"
    [ $status -eq 0 ]
}

# Run a stage in the background; wait_for takes its verdict
background() {
    local name=$1
    shift
    stage "$name" "$@" &
    eval "pid_$name=$!"
}
wait_for() {
    local pid
    eval "pid=\$pid_$1"
    wait "$pid"
}

# Flows of both levels to GDS, the ECO and fix stages included; the partition's sign-off
# runs beside the top's flow, which reads only the partition's views and GDS
stage lane_flow make BUILD="$build" NUM_CORES="$lane_threads" lane-views lane-gds
background signoff_imc_lane signoff run signoff/imc_lane.toml -j "$jobs"
stage top_flow make BUILD="$build" TOP_THREADS="$top_threads" top-final top-gds top-picture
wait_for signoff_imc_lane
stage signoff_warthog_imc signoff run signoff/warthog_imc.toml -j "$jobs"

# The project's own checks on the final database; the two long antenna runs go beside the rest
background antenna_strict_lane make BUILD="$build" check-antenna-strict-lane
background antenna_strict make BUILD="$build" check-antenna-strict
stage four_state bash scripts/check_four_state.sh
stage read_modify_write bash scripts/check_rmw.sh
stage scan_lane make BUILD="$build" check-scan-lane
stage scan_top make BUILD="$build" check-scan-top
stage bist make BUILD="$build" check-bist
stage flat_timing make BUILD="$build" flat-timing
stage sample_skew make BUILD="$build" sample-skew
stage flat_ir make BUILD="$build" flat-ir
stage ir_hotspots make BUILD="$build" ir-hotspots
stage top_aspect make BUILD="$build" check-aspect
stage layout make BUILD="$build" check-layout
stage pin_order make BUILD="$build" PIN_RUN="$run" check-pins
stage gds_cells make BUILD="$build" check-gds-cells
stage size make BUILD="$build" size-report

# Hand-off views, read back
stage handoff make BUILD="$build" HANDOFF_RUN="$run" handoff
stage handoff_read_back make BUILD="$build" check-handoff
wait_for antenna_strict_lane
wait_for antenna_strict

# Each stage PASS, OPEN where its key stands in the pending list, or FAIL, and the run's verdict
echo "make_signoff: $(( (SECONDS - started + 30) / 60 )) minutes in all, $lane_threads threads for the partition, $top_threads for the top"
python3 scripts/signoff_verdict.py "$results" --pending "$pending" --expect $(grep -o '^\(stage\|background\) [a-z_]*' "$0" | cut -d' ' -f2) \
    | tee "$log_dir/verdict.txt"
exit "${PIPESTATUS[0]}"
