#!/bin/bash
# Testbench runs
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=build/bench_local
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
runs=${RUNS:-"workload adapt_tone fir_edges window_k12 small_signal tune_storm slots bist resets edges commits pend_states"}
extra=${EXTRA:-}

# Build
echo "bench: building"
start=$(date +%s)
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique ${VFLAGS:-} \
    -Itb --top-module warthog_imc_tb -Mdir $out/${OBJ:-obj} -j 4 \
    rtl/*.sv $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    tests/bench/sg13g2_slgcp_1.v tb/warthog_imc_tb.sv > $out/build.log 2>&1
status=$?
echo "bench: build took $(( $(date +%s) - start )) s, status $status"
if [ $status -ne 0 ]; then
    grep -m 20 "%Error" $out/build.log
    exit 1
fi

# Run
failed=0
total_start=$(date +%s.%N)
for run in $runs; do
    run_start=$(date +%s.%N)
    args="+test=$run"
    [ "$run" = "edges_random" ] && args="+test=edges +verilator+rand+reset+2 +verilator+seed+7"
    $out/${OBJ:-obj}/Vwarthog_imc_tb $args $extra +period_ns=7.5 > $out/$run.log 2>&1
    elapsed=$(echo "$(date +%s.%N) - $run_start" | bc)
    verdict=$(grep -E "^BENCH (PASS|FAIL)" $out/$run.log | tail -1)
    [ -z "$verdict" ] && verdict="no verdict"
    [ "$verdict" != "BENCH PASS" ] && failed=1
    printf "bench: %-14s %-12s %6.2f s  %s\n" "$run" "$verdict" "$elapsed" "$(grep -m1 ERROR $out/$run.log | cut -c1-150)"
done
echo "bench: all runs $(echo "$(date +%s.%N) - $total_start" | bc) s"
exit $failed
