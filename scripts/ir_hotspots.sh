#!/usr/bin/env bash
# IR hot spots of each level and of the flat map; any hot spot fails
set -uo pipefail
cd "$(dirname "$0")/.."

out=${1:-build/checks/hotspots}
signoff_dir=${SIGNOFF_DIR:-build/signoff}
flat=${FLAT_DIR:-build/flat_ir}
mkdir -p "$out"
table=$out/hotspots.tsv
printf 'level\tnet\tx0\ty0\tx1\ty1\ttiles\tworst_mv\tx_mean\tstack_ma\tstrap_ma\n' > "$table"
status=0

spots() {
    python3 scripts/ir_hotspots.py --fail-on-hot --table "$table" "$@" || status=1
}

for net in VDD VSS; do
    # Each level's own map from the sign-off run, at the workload's power
    spots --level imc_lane --net $net --scale 1.25 --share-mv 12 \
        --voltage "$signoff_dir/imc_lane/ir/$net.voltage.csv" --current "$signoff_dir/imc_lane/ir/$net.current.csv"
    spots --level warthog_imc --net $net --scale 1.25 --share-mv 12 \
        --voltage "$signoff_dir/warthog_imc/ir/$net.voltage.csv" --current "$signoff_dir/warthog_imc/ir/$net.current.csv"

    # The flat map, already at 1.25 times: the top's cells, and a partition on top of the drop where the top feeds it worst
    spots --level flat_top --net $net --share-mv 24 \
        --voltage "$flat/top_$net.csv" --current "$flat/top_${net}_current.csv"
    feed=$(sed -n "s/^flat_ir: $net: .* u_lane[0-3] \([0-9.]*\) mV from the top .*/\1/p" "$flat/lane.log" 2>/dev/null)
    if [ -z "$feed" ]; then
        echo "ir_hotspots: FAIL: no $net feed drop of a partition in $flat/lane.log"
        status=1
        continue
    fi
    spots --level flat_partition --net $net --share-mv 24 --offset-mv "$feed" \
        --voltage "$flat/lane_$net.csv" --current "$flat/lane_${net}_current.csv"
done

echo "ir_hotspots: table in $table"
if [ $status -ne 0 ]; then
    echo "ir_hotspots: FAIL"
    exit 1
fi
echo "ir_hotspots: PASS"
