#!/bin/bash
# Booth multiplier unit test: main run and one run that must fail
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=$root/build/unit_lane/booth_multiplier
mkdir -p "$build"

echo "build: verilator into $build"
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tb_booth_multiplier \
        -Mdir "$build/obj" -o sim "$here/tb_booth_multiplier.sv" "$root/rtl/imc_booth_multiplier.sv" \
        > "$build/build.log" 2>&1; then
    grep -E "%Error" "$build/build.log" | head -20
    echo "FAIL: Booth multiplier does not build"
    exit 1
fi

status=0

echo "run: exhaustive samples, corners and random operands"
"$build/obj/sim" | grep -v "^- " | tee "$build/main.log"
grep -q "^PASS" "$build/main.log" || status=1

echo "run: wrong reference, the check must fail"
"$build/obj/sim" +wrong_reference > "$build/wrong_reference.log" 2>&1
if grep -q "^FAIL" "$build/wrong_reference.log"; then
    echo "  check failed as expected"
else
    echo "  check did not fail"
    status=1
fi

if [ $status -eq 0 ]; then
    echo "PASS: Booth multiplier unit test"
else
    echo "FAIL: Booth multiplier unit test"
fi
exit $status
