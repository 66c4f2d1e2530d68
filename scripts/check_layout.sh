#!/usr/bin/env bash
# Partition utilization and top channel widths
set -uo pipefail
cd "$(dirname "$0")/.."

usage() {
    cat <<USAGE
usage: scripts/check_layout.sh [options]
  --lane-db FILE   partition's final database (build/imc_lane/9_eco.odb)
  --top-db FILE    top's database (build/warthog_imc/final.odb)
  --fault NAME     a known bad input, to see the check fail: dense, wide_channel
USAGE
    exit 2
}

lane_db=build/imc_lane/9_eco.odb
top_db=build/warthog_imc/final.odb
fault=""
while [ $# -gt 0 ]; do
    [ $# -ge 2 ] || usage
    case "$1" in
        --lane-db) lane_db="$2" ;;
        --top-db) top_db="$2" ;;
        --fault) fault="$2" ;;
        *) usage ;;
    esac
    shift 2
done

log=$(mktemp)
LAYOUT_LANE_DB="$lane_db" LAYOUT_TOP_DB="$top_db" LAYOUT_FAULT="$fault" \
    openroad -no_init -no_splash -exit -threads 1 scripts/check_layout.tcl > "$log" 2>&1
status=$?
grep "^check_layout: \|^Error\|ERROR" "$log"
if [ $status -ne 0 ] || ! grep -q "^check_layout: PASS$" "$log"; then
    grep -q "^check_layout: FAIL" "$log" || echo "check_layout: FAIL (did not finish, exit $status)"
    rm -f "$log"
    exit 1
fi
rm -f "$log"
