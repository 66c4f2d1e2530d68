#!/usr/bin/env bash
# IR estimate of a placed top
set -uo pipefail
cd "$(dirname "$0")/.."

usage() {
    cat <<USAGE
usage: scripts/ir_estimate.sh --stage PREFIX [options]
  --stage PREFIX      the placed top's database and DEF without suffix (build/warthog_imc/5_groute)
  --reference FILE    signoff's power table of a signed-off top (build/signoff/warthog_imc/power/instances.tsv)
  --lane-db FILE      partition's final database (build/imc_lane/9_grid.odb)
  --lane-power FILE   signoff's power table of the partition (build/signoff/imc_lane/power/instances.tsv)
  --out DIR           estimate, voltages, maps and logs (build/ir_estimate)
USAGE
    exit 2
}

stage=""
reference=build/signoff/warthog_imc/power/instances.tsv
lane_db=build/imc_lane/9_grid.odb
lane_power=build/signoff/imc_lane/power/instances.tsv
out=build/ir_estimate
while [ $# -gt 0 ]; do
    [ $# -ge 2 ] || usage
    case "$1" in
        --stage) stage="$2" ;;
        --reference) reference="$2" ;;
        --lane-db) lane_db="$2" ;;
        --lane-power) lane_power="$2" ;;
        --out) out="$2" ;;
        *) usage ;;
    esac
    shift 2
done
[ -n "$stage" ] || usage
mkdir -p "$out"

# Fill the rows as detailed routing does, since the rule's mean counts every pin on the rails
cat > "$out/fill.tcl" <<TCL
read_db $stage.odb
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
write_db $out/filled.odb
write_def $out/filled.def
TCL
openroad -no_init -no_splash -exit -threads 4 "$out/fill.tcl" > "$out/fill.log" 2>&1 || { tail -n 5 "$out/fill.log"; echo "ir_estimate: FAIL"; exit 1; }

# Estimate the cells' power from the signed-off top
python3 scripts/estimate_power.py --def "$out/filled.def" --reference "$reference" --out "$out/power.tsv" || exit 1

# Solve the flat grid at 1.25 times that power
bash scripts/flat_ir.sh --top-db "$out/filled.odb" --top-power "$out/power.tsv" --lane-db "$lane_db" \
    --lane-power "$lane_power" --out "$out" || exit 1

# Judge the top's cells by the hot-spot rule, with the flat share and with the top grid's own share,
# which stands in for the sign-off command's map of the top until the top is routed. An attempt goes on to detailed
# routing only with 0.25 mV to spare, since routing and the final power move the map by about that much
status=0
for net in VDD VSS; do
    for share in 24 12; do
        python3 scripts/ir_hotspots.py --level "flat_top_share_$share" --net $net --share-mv $share --fail-on-hot \
            --required-margin-mv 0.25 \
            --voltage "$out/top_$net.csv" --current "$out/top_${net}_current.csv" || status=1
    done
done
if [ $status -ne 0 ]; then
    echo "ir_estimate: FAIL"
    exit 1
fi
echo "ir_estimate: PASS"
