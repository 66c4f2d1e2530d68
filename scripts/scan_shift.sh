#!/bin/bash
# Scan shift simulation of a netlist
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

usage() {
    echo "usage: scripts/scan_shift.sh [--break CHAIN] [--seed N] [--out DIR] NETLIST..."
    echo "  The netlists are read together; the top is warthog_imc if one of them defines it, else imc_lane."
    echo "  --break CHAIN cuts that chain in a copy of the netlist, which must then fail."
    exit 2
}

fail() {
    echo "scan_shift: ERROR $*"
    echo "SCAN_SHIFT FAIL"
    exit 1
}

# options
break_chain=""
seed=1
out=""
while [ $# -gt 0 ]; do
    case "$1" in
        --break) break_chain=$2; shift 2 ;;
        --seed) seed=$2; shift 2 ;;
        --out) out=$2; shift 2 ;;
        -h|--help) usage ;;
        -*) usage ;;
        *) break ;;
    esac
done
[ $# -ge 1 ] || usage
netlists=("$@")
chains=8
threads=4
started=$(date +%s)

# check the inputs and tools
for file in "${netlists[@]}"; do
    [ -f "$file" ] || fail "netlist $file not found"
done
for tool in yosys verilator python3; do
    command -v $tool > /dev/null || fail "$tool not found"
done
liberty=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
sram_files=("$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
for file in "$liberty" "${sram_files[@]}" tests/bench/sg13g2_slgcp_1.v; do
    [ -f "$file" ] || fail "$file not found"
done

# pick the top
if grep -q "^ *module *warthog_imc *(" "${netlists[@]}"; then
    top=warthog_imc
    defines=-DSCAN_TOP
elif grep -q "^ *module *imc_lane *(" "${netlists[@]}"; then
    top=imc_lane
    defines=
else
    fail "neither warthog_imc nor imc_lane is defined in ${netlists[*]}"
fi
[ -n "$out" ] || out=build/h_gate/scan_$top${break_chain:+_break$break_chain}
mkdir -p "$out"
echo "scan_shift: top $top from ${netlists[*]}, output in $out"

# write cell models from Liberty
# read_liberty leaves out the clock gate, whose statetable it cannot read, so its model is added.
yosys -q -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $out/sg13g2_cells.v" > "$out/models.log" 2>&1 \
    || fail "cell models from $liberty: see $out/models.log"
models=("$out/sg13g2_cells.v" tests/bench/sg13g2_slgcp_1.v)

# trace the chains in the netlist
trace() {
    local label=$1
    shift
    local step_start=$(date +%s)
    yosys -q -p "read_liberty -lib $liberty; read_verilog -lib -DFUNCTIONAL ${sram_files[0]}; read_verilog $*; hierarchy -check -top $top; flatten; setattr -unset src; write_json $out/$label.json" \
        > "$out/$label.yosys.log" 2>&1 || fail "reading the netlists: see $out/$label.yosys.log"
    python3 tests/gate/scan_trace.py "$out/$label.json" --top $top --chains $chains \
        --lengths "$out/$label.lengths" --order "$out/$label.order" | tee "$out/$label.log"
    trace_status=${PIPESTATUS[0]}
    echo "scan_shift: trace ($label) took $(( $(date +%s) - step_start )) s, status $trace_status"
}
echo "scan_shift: tracing the chains"
trace netlist "${netlists[@]}"
[ -s "$out/netlist.order" ] || fail "the trace wrote no chain order"

# cut a chain in a copy of the netlist
if [ -n "$break_chain" ]; then
    python3 tests/gate/break_chain.py --order "$out/netlist.order" --chain "$break_chain" --out "$out/broken" "${netlists[@]}" \
        || fail "could not cut chain $break_chain"
    netlists=()
    for file in "$@"; do
        netlists+=("$out/broken/$(basename "$file")")
    done
    echo "scan_shift: tracing the cut copy"
    trace broken "${netlists[@]}"
    lengths_file=$out/broken.lengths
else
    lengths_file=$out/netlist.lengths
fi
trace_ok=$trace_status

# shift long enough to fill the longest chain twice
scan_flops=$(awk '$1 == "scan_flops" {print $2}' "$lengths_file")
longest=$(awk -v even=$(( (scan_flops + chains - 1) / chains )) '$1 == "chain" && $3 > even {even = $3} END {print even}' "$lengths_file")
cycles=$(( 2 * longest + 256 ))

# build the simulation
echo "scan_shift: building the simulation"
step_start=$(date +%s)
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -DFUNCTIONAL $defines \
    --x-initial unique --top-module scan_shift_tb -Mdir "$out/obj" -j $threads \
    "${models[@]}" "${sram_files[@]}" "${netlists[@]}" tests/gate/scan_shift_tb.sv > "$out/build.log" 2>&1
status=$?
echo "scan_shift: build took $(( $(date +%s) - step_start )) s, status $status"
if [ $status -ne 0 ]; then
    grep -m 20 "%Error" "$out/build.log"
    fail "the simulation did not build: see $out/build.log"
fi

# shift from a random start
echo "scan_shift: shifting $cycles cycles, seed $seed"
step_start=$(date +%s)
"$out/obj/Vscan_shift_tb" +cycles=$cycles +seed=$seed +verilator+rand+reset+2 +verilator+seed+$seed > "$out/shift.log" 2>&1
status=$?
grep "^scan:" "$out/shift.log"
echo "scan_shift: simulation took $(( $(date +%s) - step_start )) s, status $status"
grep -q "^SCAN PASS$" "$out/shift.log" && [ $status -eq 0 ] || shift_failed=1

# compare the simulated lengths with the trace, and their balance
problems=0
[ "${shift_failed:-0}" -eq 0 ] || { echo "scan_shift: ERROR the shifted pattern did not come out of every chain unchanged"; problems=1; }
[ "$trace_ok" -eq 0 ] || { echo "scan_shift: ERROR the netlist trace found faults"; problems=1; }
simulated=()
for ((k = 0; k < chains; k++)); do
    length=$(sed -n "s/^scan: chain $k length \([0-9]*\),.*/\1/p" "$out/shift.log")
    traced=$(awk -v k=$k '$1 == "chain" && $2 == k {print $3}' "$lengths_file")
    if [ -z "$length" ]; then
        echo "scan_shift: chain $k no length from the simulation, $traced flops in the trace"
        problems=1
        continue
    fi
    simulated+=("$length")
    if [ "$length" != "$traced" ]; then
        echo "scan_shift: ERROR chain $k shifts through $length flops, the trace has $traced"
        problems=1
    fi
done
if [ ${#simulated[@]} -eq $chains ]; then
    spread=$(printf "%s\n" "${simulated[@]}" | sort -n | awk 'NR == 1 {low = $1} {high = $1} END {print high - low}')
    best=$(awk '$1 == "best_spread" {print $2}' "$lengths_file")
    echo "scan_shift: chain lengths ${simulated[*]}, spread $spread, best the netlist allows ${best:-unknown}"
    if [ -z "$best" ] || [ "$spread" -gt "$best" ]; then
        echo "scan_shift: ERROR the chains are not balanced as the netlist allows"
        problems=1
    fi
fi

echo "scan_shift: total $(( $(date +%s) - started )) s"
if [ $problems -ne 0 ]; then
    echo "SCAN_SHIFT FAIL"
    exit 1
fi
echo "SCAN_SHIFT PASS"
