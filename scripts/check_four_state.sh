#!/usr/bin/env bash
# Four-state reset simulation of warthog_imc
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

usage() {
    echo "usage: scripts/check_four_state.sh [--rtl FILE]... [--out DIR] [--idle CYCLES]"
    echo "  --rtl FILE    simulate FILE in place of the RTL file of the same name, for example"
    echo "                a copy with one register's reset removed, which must make the check fail"
    echo "  --out DIR     build folder (default build/four_state)"
    echo "  --idle N      clk_sample cycles of idle inputs after the resets (default 400)"
}

out=build/four_state
idle=400
replacements=()
while [ $# -gt 0 ]; do
    case "$1" in
        --rtl) replacements+=("$(realpath "$2")"); shift 2 ;;
        --out) out="$2"; shift 2 ;;
        --idle) idle="$2"; shift 2 ;;
        -h|--help) usage; exit 0 ;;
        *) usage; echo "FAIL: four-state check, unknown argument $1"; exit 2 ;;
    esac
done

fail() {
    echo "FAIL: four-state check, $1"
    exit 1
}

for tool in iverilog vvp yosys python3; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
for model in RM_IHPSG13_1P_256x64_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v; do
    [ -f "$sram/$model" ] || fail "SRAM model $sram/$model not found"
done
rm -rf "$out"
mkdir -p "$out"

# Collect the partition's files, then the top's own
files=$( (python3 -c 'import json; print("\n".join(json.load(open("designs/imc_lane.json"))["files"]))' \
          && python3 flow/warthog_imc/top_rtl.py . | tr ' ' '\n' | sed 's|^\./||') | awk 'NF && !seen[$0]++')
[ -n "$files" ] || fail "no RTL file list"

# Substitute the given copies
for copy in "${replacements[@]}"; do
    name=$(basename "$copy")
    echo "four_state: $name replaced by $copy"
    echo "$files" | grep -q "/$name\$" || fail "$name is not an RTL file of the top"
    files=$(echo "$files" | sed "s|^.*/$name\$|$copy|")
done

# Elaborate three modules with Yosys
# Icarus 13 cannot elaborate a loop-indexed part select of a packed array of vectors on the
# left of an assignment, which these modules use, so they are simulated from Yosys's
# elaboration of their RTL at the top's parameters (TAPS = 2). Their submodules stay as
# instances of the RTL and Yosys sees them as black boxes.
converted="imc_avg_store imc_mbist_ctrl imc_reassembly"
convert_files=""
for module in $converted; do
    path=$(echo "$files" | grep "$module.sv\$") || fail "$module.sv not in the file list"
    convert_files="$convert_files $path"
    files=$(echo "$files" | grep -v "$module.sv\$")
done
for module in imc_clock_gate imc_sram_256x64 imc_mbist_collar; do
    path=$(echo "$files" | grep "$module.sv\$") || fail "$module.sv not in the file list"
    sed -n '/^module/,/^);/p' "$path"
    echo "endmodule"
done > "$out/black_boxes.v"
echo "four_state: elaborating $converted with Yosys"
yosys -q -l "$out/yosys.log" -p "
    read_verilog -sv -lib $out/black_boxes.v
    read_slang -G TAPS=2 $convert_files --top imc_avg_store --top imc_mbist_ctrl --top imc_reassembly
    proc
    opt_clean
    write_verilog -noattr $out/elaborated.v
" > /dev/null 2>&1 || fail "Yosys could not elaborate $converted (see $out/yosys.log)"

# Give back the parameters that the top passes, which tb_parameters compares
awk '
    /^module imc_avg_store\(/  { parameters = "  parameter TAPS = 2;" }
    /^module imc_mbist_ctrl\(/ { parameters = "  parameter TAPS = 2;\n  parameter AVG_SRAMS = 3;" }
    /^module imc_reassembly\(/ { parameters = "  parameter TAPS = 2;" }
    { print }
    parameters != "" && /\);$/ { print parameters; parameters = "" }
' "$out/elaborated.v" > "$out/elaborated_parameters.v"

# Compile
echo "four_state: compiling with Icarus Verilog"
# shellcheck disable=SC2086
iverilog -g2012 -gsupported-assertions -DFUNCTIONAL -o "$out/sim.vvp" -s tb_four_state -s tb_parameters \
    $files "$out/elaborated_parameters.v" \
    "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    tests/bench/sg13g2_slgcp_1.v tests/four_state/tb_four_state.sv tests/four_state/tb_parameters.sv > "$out/compile.log" 2>&1
status=$?
grep -E "error|Error" "$out/compile.log" | grep -v "System task" | head -20
[ $status -eq 0 ] || fail "Icarus could not compile the design (see $out/compile.log)"

# Simulate
echo "four_state: simulating $idle idle cycles after the resets"
start=$(date +%s)
vvp -n "$out/sim.vvp" +idle="$idle" > "$out/sim.log" 2>&1
status=$?
grep "^four_state:" "$out/sim.log"
echo "four_state: simulation took $(( $(date +%s) - start )) s"
verdict=$(grep -E "^FOUR_STATE (PASS|FAIL)" "$out/sim.log" | tail -1)
[ $status -eq 0 ] || fail "vvp exited with $status (see $out/sim.log)"
if grep -qE "^(ERROR|FATAL)|[Aa]ssertion fail" "$out/sim.log"; then
    grep -E "^(ERROR|FATAL)|[Aa]ssertion fail" "$out/sim.log" | head -5
    fail "an assertion fired (see $out/sim.log)"
fi
grep -q "^four_state: ERROR" "$out/sim.log" && fail "see the errors above"
[ -n "$verdict" ] || fail "the simulation ended without a verdict (see $out/sim.log)"
[ "$verdict" = "FOUR_STATE PASS" ] || fail "unknown or wrong values after reset (see $out/sim.log)"
echo "PASS: four-state check, no unknown output after reset"
