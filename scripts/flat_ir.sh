#!/usr/bin/env bash
# Flat static IR drop at 1.25 times the power-virus power
set -uo pipefail
cd "$(dirname "$0")/.."

usage() {
    cat <<USAGE
usage: scripts/flat_ir.sh [options]
  --top-db FILE       top's database with its grid and placed cells (build/warthog_imc/final.odb)
  --top-power FILE    signoff's power table of the top, or assumed (build/signoff/warthog_imc/power/instances.tsv)
  --lane-db FILE      partition's final database (build/imc_lane/9_grid.odb)
  --lane-power FILE   signoff's power table of the partition (build/signoff/imc_lane/power/instances.tsv)
  --config FILE       top's sign-off configuration with the supply taps (signoff/warthog_imc.toml)
  --scale FACTOR      times the power-virus power (1.25)
  --maps DIR          IR maps (build/flat_ir/maps)
  --out DIR           voltages and logs (build/flat_ir)
  --fault NAME        a known bad input, to see the check fail: one_tap
USAGE
    exit 2
}

top_db=build/warthog_imc/final.odb
top_power=build/signoff/warthog_imc/power/instances.tsv
lane_db=build/imc_lane/9_grid.odb
lane_power=build/signoff/imc_lane/power/instances.tsv
config=signoff/warthog_imc.toml
scale=1.25
out=build/flat_ir
maps=""
fault=""
while [ $# -gt 0 ]; do
    [ $# -ge 2 ] || usage
    case "$1" in
        --top-db) top_db="$2" ;;
        --top-power) top_power="$2" ;;
        --lane-db) lane_db="$2" ;;
        --lane-power) lane_power="$2" ;;
        --config) config="$2" ;;
        --scale) scale="$2" ;;
        --maps) maps="$2" ;;
        --out) out="$2" ;;
        --fault) fault="$2" ;;
        *) usage ;;
    esac
    shift 2
done
maps="${maps:-$out/maps}"
mkdir -p "$out" "$maps"
rm -f "$out"/top.dict "$out"/*.csv "$maps"/flat_ir_*.png
export IR_TOP_DB="$top_db" IR_TOP_POWER="$top_power" IR_LANE_DB="$lane_db" IR_LANE_POWER="$lane_power"
export IR_CONFIG="$config" IR_SCALE="$scale" IR_OUT="$out" IR_MAPS="$maps" IR_FAULT="$fault"
export PDK_ROOT="${PDK_ROOT:-/opt/pdk}"
echo "flat_ir: top $top_db with power $top_power, partition $lane_db with power $lane_power, $scale times${fault:+, fault $fault}"

# The top's grid first, then the partition's, which adds the two and draws the maps
for stage in top lane; do
    start=$SECONDS
    echo "flat_ir: $stage stage started, log $out/$stage.log"
    IR_STAGE=$stage openroad -no_init -no_splash -exit -threads 4 scripts/flat_ir.tcl > "$out/$stage.log" 2>&1
    status=$?
    grep "^flat_ir: " "$out/$stage.log" | grep -v "kit resistances"
    if [ $status -ne 0 ] && ! grep -q "^flat_ir: FAIL$" "$out/$stage.log"; then
        echo "flat_ir: $stage stage did not finish (exit $status); last lines of $out/$stage.log:"
        tail -n 5 "$out/$stage.log"
        echo "flat_ir: FAIL"
        exit 1
    fi
    echo "flat_ir: $stage stage took $((SECONDS - start)) s"
done
grep -q "^flat_ir: PASS$" "$out/lane.log" || exit 1
