#!/bin/bash
# Lane partition unit test at TAPS 1, 2 and 3 and every lane number
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=$root/build/unit_lane/lane
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$build"
status=0

for taps in 1 2 3; do
    echo "build: TAPS $taps, verilator into $build/taps$taps"
    if ! verilator --binary -j 4 --timing --assert -DFUNCTIONAL --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
            -GTAPS=$taps --top-module tb_lane -Mdir "$build/taps$taps" -o sim "$here/tb_lane.sv" \
            "$root"/rtl/imc_lane.sv "$root"/rtl/imc_lane_input.sv "$root"/rtl/imc_wl_fir.sv \
            "$root"/rtl/imc_correlator.sv "$root"/rtl/imc_booth_multiplier.sv "$root"/rtl/imc_tap_store.sv \
            "$root"/rtl/imc_mbist_collar.sv "$root"/rtl/imc_sram_256x64.sv "$root"/rtl/imc_clock_gate.sv \
            "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
            -v "$cells/sg13g2_stdcell.v" -v "$cells/sg13g2_udp.v" > "$build/build_taps$taps.log" 2>&1; then
        grep -E "%Error" "$build/build_taps$taps.log" | head -20
        echo "FAIL: lane does not build at TAPS $taps"
        exit 1
    fi
    for lane in 0 1 2 3; do
        log=$build/taps${taps}_lane$lane.log
        "$build/taps$taps/sim" +lane=$lane > "$log" 2>&1
        grep -E "^(test|  [0-9]|  FAIL|PASS|FAIL)" "$log"
        grep -q "^PASS" "$log" || status=1
    done
done

for fault in wrong_rounding late_reference old_window_rule short_guard commit_discards; do
    for lane in 0 3; do
        echo "run: $fault at lane $lane, the checks must fail"
        "$build/taps2/sim" +lane=$lane +$fault > "$build/${fault}_lane$lane.log" 2>&1
        if grep -q "^FAIL" "$build/${fault}_lane$lane.log"; then
            echo "  checks failed as expected"
        else
            echo "  checks did not fail"
            status=1
        fi
    done
done

echo "run: lane_id changed after reset, the assertion must fire"
"$build/taps2/sim" +lane=2 +change_lane_id > "$build/change_lane_id.log" 2>&1
if grep -q "lane_id changed" "$build/change_lane_id.log"; then
    echo "  assertion fired as expected"
else
    echo "  assertion did not fire"
    status=1
fi

echo "run: load guard cut to one cycle, the window assertion must fire"
"$build/taps2/sim" +lane=1 +no_guard > "$build/no_guard.log" 2>&1
if grep -q "joins a window" "$build/no_guard.log"; then
    echo "  assertion fired as expected"
else
    echo "  assertion did not fire"
    status=1
fi

if [ $status -eq 0 ]; then
    echo "PASS: lane unit test"
else
    echo "FAIL: lane unit test"
fi
exit $status
