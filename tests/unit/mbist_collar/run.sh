#!/bin/bash
# BIST collar unit test with the SRAM wrapper and macro model
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=$root/build/unit_lane/mbist_collar
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"

echo "build: verilator into $build"
if ! verilator --binary --timing --assert -DFUNCTIONAL --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
        --top-module tb_mbist_collar -Mdir "$build/obj" -o sim "$here/tb_mbist_collar.sv" \
        "$root/rtl/imc_mbist_collar.sv" "$root/rtl/imc_sram_256x64.sv" \
        "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
        > "$build/build.log" 2>&1; then
    grep -E "%Error" "$build/build.log" | head -20
    echo "FAIL: BIST collar does not build"
    exit 1
fi

echo "run: March sequence, stuck bit, restart"
"$build/obj/sim" | grep -v "^- " | tee "$build/main.log"
if grep -q "^PASS" "$build/main.log"; then
    echo "PASS: BIST collar unit test"
    exit 0
fi
echo "FAIL: BIST collar unit test"
exit 1
