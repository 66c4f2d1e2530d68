#!/bin/bash
# Memory BIST simulation of a netlist
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

usage() {
    echo "usage: scripts/bist_netlist.sh [--fault SRAM | --fault-map] [--seed N] [--out DIR] NETLIST..."
    echo "  The netlists are read together and define warthog_imc, with imc_lane among them."
    echo "  --fault SRAM  sticks one cell of that SRAM (its BIST_FAIL bit, 0 to 10), which must then fail."
    echo "  --fault-map   sticks a cell in each SRAM in turn and passes when each is reported on its own bit."
    exit 2
}

fail() {
    echo "bist_netlist: ERROR $*"
    echo "BIST_NETLIST FAIL"
    exit 1
}

# options
fault=""
fault_map=0
seed=1
out=build/h_gate/bist
while [ $# -gt 0 ]; do
    case "$1" in
        --fault) fault=$2; shift 2 ;;
        --fault-map) fault_map=1; shift ;;
        --seed) seed=$2; shift 2 ;;
        --out) out=$2; shift 2 ;;
        -h|--help) usage ;;
        -*) usage ;;
        *) break ;;
    esac
done
[ $# -ge 1 ] || usage
netlists=("$@")
threads=4
started=$(date +%s)

# check the inputs and tools
for file in "${netlists[@]}"; do
    [ -f "$file" ] || fail "netlist $file not found"
done
for tool in yosys verilator; do
    command -v $tool > /dev/null || fail "$tool not found"
done
grep -q "^ *module *warthog_imc\b" "${netlists[@]}" || fail "warthog_imc is not defined in ${netlists[*]}"
grep -q "^ *module *imc_lane\b" "${netlists[@]}" || fail "imc_lane is not defined in ${netlists[*]}"
liberty=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
sram_files=("$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
for file in "$liberty" "${sram_files[@]}" tests/bench/sg13g2_slgcp_1.v; do
    [ -f "$file" ] || fail "$file not found"
done
mkdir -p "$out"
echo "bist_netlist: warthog_imc from ${netlists[*]}, output in $out"

# write cell models from Liberty
# read_liberty leaves out the clock gate, whose statetable it cannot read, so its model is added.
yosys -q -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $out/sg13g2_cells.v" > "$out/models.log" 2>&1 \
    || fail "cell models from $liberty: see $out/models.log"
models=("$out/sg13g2_cells.v" tests/bench/sg13g2_slgcp_1.v)

# build the simulation
echo "bist_netlist: building the simulation"
step_start=$(date +%s)
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -DFUNCTIONAL \
    --x-initial unique --top-module bist_tb -Mdir "$out/obj" -j $threads \
    "${models[@]}" "${sram_files[@]}" "${netlists[@]}" \
    tests/gate/bist_results_pkg.sv tests/gate/sram_monitor.sv tests/gate/bist_tb.sv > "$out/build.log" 2>&1
status=$?
echo "bist_netlist: build took $(( $(date +%s) - step_start )) s, status $status"
if [ $status -ne 0 ]; then
    grep -m 20 "%Error" "$out/build.log"
    fail "the simulation did not build: see $out/build.log"
fi

# one run from a random start
run() {
    local label=$1
    shift
    local step_start=$(date +%s)
    "$out/obj/Vbist_tb" +seed=$seed +verilator+rand+reset+2 +verilator+seed+$seed "$@" > "$out/$label.log" 2>&1
    run_status=$?
    run_verdict=$(grep -E "^BENCH (PASS|FAIL)" "$out/$label.log" | tail -1)
    [ -n "$run_verdict" ] || run_verdict="no verdict"
    run_seconds=$(( $(date +%s) - step_start ))
}

if [ $fault_map -eq 1 ]; then
    # stick a cell in each SRAM and read which bit reports it
    problems=0
    for ((sram_index = 0; sram_index < 11; sram_index++)); do
        run fault$sram_index +fault_sram=$sram_index +expect_fault
        path=$(sed -n "s/^bist: stuck cell in SRAM [0-9]* (\([^)]*\)).*/\1/p" "$out/fault$sram_index.log")
        map=$(sed -n "s/^bist: STATUS .*, BIST_FAIL \(0x[0-9a-f]*\)$/\1/p" "$out/fault$sram_index.log")
        echo "bist_netlist: stuck cell in ${path:-no SRAM}: BIST_FAIL ${map:-unread}, $run_verdict, $run_seconds s"
        if [ "$run_verdict" != "BENCH PASS" ] || [ $run_status -ne 0 ] || [ -z "$path" ]; then
            grep -m 5 "ERROR" "$out/fault$sram_index.log"
            problems=1
        fi
    done
    echo "bist_netlist: total $(( $(date +%s) - started )) s"
    [ $problems -eq 0 ] || { echo "BIST_NETLIST FAIL"; exit 1; }
    echo "BIST_NETLIST PASS"
    exit 0
fi

# start BIST from AHB-Lite in mid-traffic
label=run
extra=()
if [ -n "$fault" ]; then
    label=fault$fault
    extra=(+fault_sram=$fault)
fi
echo "bist_netlist: running${fault:+ with a stuck cell in SRAM $fault}, seed $seed"
run $label "${extra[@]}"
grep "^bist:" "$out/$label.log"
echo "bist_netlist: simulation took $run_seconds s, status $run_status, $run_verdict"
echo "bist_netlist: total $(( $(date +%s) - started )) s"
if [ "$run_verdict" != "BENCH PASS" ] || [ $run_status -ne 0 ]; then
    echo "BIST_NETLIST FAIL"
    exit 1
fi
echo "BIST_NETLIST PASS"
