#!/bin/sh
# Build and run one unit test of the top's units: [TAPS=N] tests/unit/run_top.sh UNIT [plusargs]
set -e

unit=$1
shift
root=$(cd "$(dirname "$0")/../.." && pwd)
folder=$root/tests/unit/$unit
build=$root/build/unit_top/$unit${TAPS:+_taps$TAPS}
parameters=${TAPS:+-GTAPS=$TAPS}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

if [ ! -f "$folder/sources" ]; then
    echo "FAIL: no unit test named '$unit'"
    exit 1
fi

# Collect the sources, relative to the project root
sources=""
for file in $(grep -v '^#' "$folder/sources"); do
    case $file in
        sram)
            sources="$sources $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
            ;;
        *)
            sources="$sources $root/$file"
            ;;
    esac
done

echo "build $unit in $build"
mkdir -p "$build"
verilator --binary --timing -j 4 -O2 \
    -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-MODDUP \
    -DFUNCTIONAL $parameters --top-module "tb_$unit" -Mdir "$build" -o "tb_$unit" \
    $sources "$folder/tb_$unit.sv" > "$build/verilator.log" 2>&1 || {
    tail -30 "$build/verilator.log"
    echo "FAIL: $unit did not build"
    exit 1
}

echo "run $unit"
cd "$root"
"$build/tb_$unit" +verilator+quiet "$@" | tee "$build/run.log"
# Pass only on a PASS line with no FAIL, error or failed assertion
if grep -q "^PASS$" "$build/run.log" && ! grep -q -e "^FAIL" -e "^ERROR" -e "%Error" -e "Assertion failed" "$build/run.log"; then
    exit 0
fi
echo "FAIL: $unit"
exit 1
