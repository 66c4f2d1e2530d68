#!/bin/bash
# Tap store unit test: main run and seven runs that must fail
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD_DIR:-$root/build/unit_lane/tap_store}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$build"

echo "build: verilator into $build"
verilator --binary -j 4 --timing --assert -DFUNCTIONAL --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module tb_tap_store -Mdir "$build/obj" -o sim \
    "$here/tb_tap_store.sv" \
    "$root/rtl/imc_tap_store.sv" "$root/rtl/imc_mbist_collar.sv" \
    "$root/rtl/imc_sram_256x64.sv" "$root/rtl/imc_clock_gate.sv" \
    "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    -v "$cells/sg13g2_stdcell.v" -v "$cells/sg13g2_udp.v" > "$build/build.log" 2>&1
if [ $? -ne 0 ]; then
    grep -E "%Error" "$build/build.log" | head -20
    echo "FAIL: tap store does not build"
    exit 1
fi

status=0

echo "run: directed tests"
"$build/obj/sim" | tee "$build/main.log"
grep -q "^PASS" "$build/main.log" || status=1

echo "run: bypass disabled, the checks must fail"
"$build/obj/sim" +break_bypass > "$build/break_bypass.log" 2>&1
if grep -q "^FAIL" "$build/break_bypass.log"; then
    echo "  checks failed as expected ($(grep -c '  FAIL' "$build/break_bypass.log") failures)"
else
    echo "  checks did not catch the missing bypass"
    status=1
fi

echo "run: reference expects two update commands where one merged command is due, the checks must fail"
"$build/obj/sim" +separate_updates > "$build/separate_updates.log" 2>&1
if grep -q "update commands, expected 2" "$build/separate_updates.log"; then
    echo "  checks failed as expected"
else
    echo "  checks did not fail"
    status=1
fi

echo "run: load held back past 4 edges, both load assertions must fire"
"$build/obj/sim" +late_load +verilator+error+limit+100 > "$build/late_load.log" 2>&1
if grep -q "not issued within 4 edges" "$build/late_load.log" && grep -q "within 6 edges" "$build/late_load.log"; then
    echo "  assertions fired as expected"
else
    echo "  assertions did not fire"
    status=1
fi

echo "run: update of a third state meets both holding registers full, the assertion must fire"
"$build/obj/sim" +other_state > "$build/other_state.log" 2>&1
if grep -q "meets held updates" "$build/other_state.log"; then
    echo "  assertion fired as expected"
else
    echo "  assertion did not fire"
    status=1
fi

echo "run: SRAM access forced next to a change of A_BIST_EN, the wrapper assertion must fire"
"$build/obj/sim" +bist_access > "$build/bist_access.log" 2>&1
if grep -q "change of bist_en" "$build/bist_access.log"; then
    echo "  assertion fired as expected"
else
    echo "  assertion did not fire"
    status=1
fi

echo "run: collars started two edges early, the entry check must fail"
"$build/obj/sim" +early_collars +verilator+error+limit+100 > "$build/early_collars.log" 2>&1
if grep -q "next to the first edge with A_BIST_EN high" "$build/early_collars.log"; then
    echo "  check failed as expected"
else
    echo "  check did not fail"
    status=1
fi

echo "run: later updates merged into the update ahead of a commit, the checks must fail"
"$build/obj/sim" +merge_behind_commit +verilator+error+limit+100 > "$build/merge_behind_commit.log" 2>&1
if grep -q "update ahead of the commit wrote more or less" "$build/merge_behind_commit.log"; then
    echo "  checks failed as expected ($(grep -c '  FAIL' "$build/merge_behind_commit.log") failures)"
else
    echo "  checks did not fail"
    status=1
fi

if [ $status -eq 0 ]; then
    echo "PASS: tap store unit test"
else
    echo "FAIL: tap store unit test"
fi
exit $status
