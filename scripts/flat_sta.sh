#!/usr/bin/env bash
# Flat timing and sample-domain skew across the hierarchy
set -uo pipefail
cd "$(dirname "$0")/.."

usage() {
    cat <<EOF
usage: scripts/flat_sta.sh timing|skew [options]
  --top-netlist FILE      top's final netlist (build/warthog_imc/final.v)
  --top-spef-slow FILE    top's SPEF at the slow corner, or none (build/warthog_imc/final_slow.spef)
  --top-spef-fast FILE    top's SPEF at the fast corner, or none (build/warthog_imc/final_fast.spef)
  --lane-netlist FILE     partition's final netlist (build/imc_lane/9_eco.v)
  --lane-spef-slow FILE   partition's SPEF at the slow corner (build/imc_lane/9_eco_slow.spef)
  --lane-spef-fast FILE   partition's SPEF at the fast corner (build/imc_lane/9_eco_fast.spef)
  --modes "LIST"          timing only: modes (func shift bist)
  --corners "LIST"        corners (slow fast)
  --out DIR               reports (build/flat_timing or build/sample_skew)
  --jobs N                sessions at a time, 4 threads each (1)
  --fault NAME            a known bad input, to see the check fail: slow_lane (timing), late_lane (skew)
EOF
    exit 2
}

[ $# -ge 1 ] || usage
check="$1"
shift
case "$check" in
    timing) name=flat_timing; script=scripts/flat_timing.tcl; modes="func shift bist"; out=build/flat_timing ;;
    skew) name=sample_skew; script=scripts/sample_skew.tcl; modes="func"; out=build/sample_skew ;;
    *) usage ;;
esac

top_netlist=build/warthog_imc/final.v
top_spef_slow=build/warthog_imc/final_slow.spef
top_spef_fast=build/warthog_imc/final_fast.spef
lane_netlist=build/imc_lane/9_eco.v
lane_spef_slow=build/imc_lane/9_eco_slow.spef
lane_spef_fast=build/imc_lane/9_eco_fast.spef
corners="slow fast"
jobs=1
fault=""
while [ $# -gt 0 ]; do
    [ $# -ge 2 ] || usage
    case "$1" in
        --top-netlist) top_netlist="$2" ;;
        --top-spef-slow) top_spef_slow="$2" ;;
        --top-spef-fast) top_spef_fast="$2" ;;
        --lane-netlist) lane_netlist="$2" ;;
        --lane-spef-slow) lane_spef_slow="$2" ;;
        --lane-spef-fast) lane_spef_fast="$2" ;;
        --modes) modes="$2" ;;
        --corners) corners="$2" ;;
        --out) out="$2" ;;
        --jobs) jobs="$2" ;;
        --fault) fault="$2" ;;
        *) usage ;;
    esac
    shift 2
done
if [ "$jobs" -lt 1 ] || [ "$jobs" -gt 2 ]; then
    echo "$name: --jobs is 1 or 2"
    exit 2
fi

mkdir -p "$out"
rm -f "$out"/*_slow.tsv "$out"/*_fast.tsv
export PROJECT_DIR="$PWD"
export PLATFORM_DIR="${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2}"
export PDK_ROOT="${PDK_ROOT:-/opt/pdk}"
echo "$name: top $top_netlist, partition $lane_netlist, modes $modes, corners $corners${fault:+, fault $fault}"

# Stitch the partition's SPEF into the top's at each corner, once for every mode
declare -A flat_spef
for corner in $corners; do
    if [ "$corner" = slow ]; then
        top_spef="$top_spef_slow"
        lane_spef="$lane_spef_slow"
    else
        top_spef="$top_spef_fast"
        lane_spef="$lane_spef_fast"
    fi
    flat_spef[$corner]=none
    if [ "$top_spef" != none ]; then
        flat_spef[$corner]="$out/flat_$corner.spef"
        if ! python3 scripts/flat_spef.py "$top_spef" "$lane_spef" "${flat_spef[$corner]}" u_lane0 u_lane1 u_lane2 u_lane3; then
            echo "$name: FAIL (the SPEF of $corner could not be stitched)"
            exit 1
        fi
    fi
done

# One session for each mode and corner
run_session() {
    local mode="$1" corner="$2"
    local top_spef lane_spef
    if [ "$corner" = slow ]; then
        top_spef="$top_spef_slow"
        lane_spef="$lane_spef_slow"
    else
        top_spef="$top_spef_fast"
        lane_spef="$lane_spef_fast"
    fi
    local log="$out/${mode}_${corner}.log"
    local start=$SECONDS
    echo "$name: $mode $corner started, log $log"
    FLAT_MODE="$mode" FLAT_CORNER="$corner" FLAT_OUT="$out" FLAT_FAULT="$fault" \
        FLAT_TOP_NETLIST="$top_netlist" FLAT_TOP_SPEF="$top_spef" FLAT_SPEF="${flat_spef[$corner]}" \
        FLAT_LANE_NETLIST="$lane_netlist" FLAT_LANE_SPEF="$lane_spef" \
        sta -no_init -no_splash -threads 4 -exit "$script" > "$log" 2>&1
    local status=$?
    grep "^$name: \|^  \|note:" "$log"
    if [ $status -eq 0 ] && grep -q "^$name: $mode $corner: PASS$" "$log"; then
        echo "$name: $mode $corner passed in $((SECONDS - start)) s"
    elif grep -q "^$name: $mode $corner: FAIL$" "$log"; then
        echo "$name: $mode $corner FAILED in $((SECONDS - start)) s"
        return 1
    else
        echo "$name: $mode $corner did not finish (exit $status); last lines of $log:"
        tail -n 5 "$log"
        return 1
    fi
}

failures=""
running=0
pids=()
labels=()
for mode in $modes; do
    for corner in $corners; do
        run_session "$mode" "$corner" &
        pids+=($!)
        labels+=("$mode $corner")
        running=$((running + 1))
        if [ $running -ge "$jobs" ]; then
            wait "${pids[0]}" || failures="$failures, ${labels[0]}"
            pids=("${pids[@]:1}")
            labels=("${labels[@]:1}")
            running=$((running - 1))
        fi
    done
done
for index in "${!pids[@]}"; do
    wait "${pids[$index]}" || failures="$failures, ${labels[$index]}"
done

# An estimate without the top's parasitics says so in its verdict
estimate=""
if grep -qs "no_top_spef" "$out"/*_slow.tsv "$out"/*_fast.tsv; then
    estimate=" (estimate: the top's nets carried no parasitics)"
fi
if [ -n "$failures" ]; then
    echo "$name: FAIL in ${failures#, }$estimate"
    exit 1
fi
echo "$name: PASS$estimate"
