#!/bin/sh
# Elaborate warthog_imc with read_slang and synthesize it with imc_lane as a black box
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/unit_top/synth
rtl=$root/rtl
stdcell=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
mkdir -p "$build"

# Cut the lane down to its port list
echo "write the imc_lane black box"
echo "(* blackbox *)" > "$build/imc_lane_blackbox.sv"
sed -n '/^module imc_lane/,/^);/p' "$rtl/imc_lane.sv" >> "$build/imc_lane_blackbox.sv"
echo "endmodule" >> "$build/imc_lane_blackbox.sv"

sources=""
for unit in warthog_imc imc_reset_sync imc_adc_capture imc_reassembly imc_tune imc_avg_store \
            imc_combiner imc_ahb_slave imc_cdc_bridge imc_regs imc_mbist_ctrl imc_mbist_collar \
            imc_sram_256x64 imc_clock_gate imc_sync; do
    sources="$sources $rtl/$unit.sv"
done

cat > "$build/synth.ys" <<SCRIPT
read_liberty -lib $stdcell
read_liberty -lib $sram
read_slang $sources $build/imc_lane_blackbox.sv --top warthog_imc
blackbox imc_lane
hierarchy -check -top warthog_imc
chformal -remove
synth -top warthog_imc -flatten
select -assert-none t:\$dlatch t:\$adlatch t:\$dlatchsr t:\$_DLATCH_* t:\$_DLATCHSR_* t:\$sr t:\$_SR_*
dfflibmap -liberty $stdcell
abc -liberty $stdcell -D 7500
opt_clean -purge
select -assert-none t:sg13g2_dl*
tee -o $build/stat.txt stat -liberty $stdcell
SCRIPT

echo "run yosys, log in $build/synth.log"
if ! yosys -q -l "$build/synth.log" "$build/synth.ys" > /dev/null 2>&1; then
    grep -i "error" "$build/synth.log" | head -20
    echo "FAIL: synthesis"
    exit 1
fi
if grep -q "sg13g2_dl" "$build/stat.txt"; then
    echo "FAIL: latches in the netlist"
    exit 1
fi
grep -E "cells$|Chip area|imc_lane|RM_IHPSG13|sg13g2_slgcp|dfrbp" "$build/stat.txt" | head -40
echo "PASS"
