#!/usr/bin/env bash
# Read-back of the hand-off views
set -uo pipefail
cd "$(dirname "$0")/.."

usage() {
    cat <<EOF
usage: scripts/check_handoff.sh [options]
  --folder DIR    hand-off folder with manifest.csv (build/handoff)
  --out DIR       logs and reports (build/checks/handoff)
  --threads N     threads of each session (2)
EOF
    exit 2
}

folder=build/handoff
out=build/checks/handoff
threads=2
while [ $# -gt 0 ]; do
    [ $# -ge 2 ] || usage
    case "$1" in
        --folder) folder="$2" ;;
        --out) out="$2" ;;
        --threads) threads="$2" ;;
        *) usage ;;
    esac
    shift 2
done

platform="${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2}"
sram_libs="${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/lib"
sram=RM_IHPSG13_1P_256x64_c2_bm_bist
python="${PYTHON_EXE:-python3}"
levels="imc_lane warthog_imc"
mkdir -p "$out"
rm -f "$out"/*.log "$out"/*.rpt "$out"/*_supply_pins.txt "$out"/lines.txt
lines="$out/lines.txt"
touch "$lines"
echo "check_handoff: folder $folder, logs in $out"

# Check the manifest against the files, and that each level has every view
manifest="$folder/manifest.csv"
problems=()
listed=()
if [ ! -f "$manifest" ]; then
    problems+=("no manifest")
else
    while IFS=, read -r file level view corner mode bytes sha256 source run commit; do
        [ "$file" = file ] && continue
        listed+=("$file")
        if [ ! -f "$folder/$file" ]; then
            problems+=("$file is missing")
        elif [ "$(sha256sum < "$folder/$file" | cut -c1-64)" != "$sha256" ]; then
            problems+=("$file differs from its checksum")
        fi
    done < "$manifest"
    for level in $levels; do
        for suffix in .gds .lef .v _slow.lib _typ.lib _fast.lib _slow.spef _typ.spef _fast.spef \
            _func.sdc _shift.sdc _bist.sdc _func_budgets.txt _shift_budgets.txt _bist_budgets.txt; do
            if ! printf '%s\n' "${listed[@]}" | grep -qx "$level/$level$suffix"; then
                problems+=("$level/$level$suffix is not listed")
            fi
        done
    done
fi
if [ ${#problems[@]} -eq 0 ]; then
    run_commit=$(awk -F, 'NR == 2 {print "run " $9 ", commit " $10}' "$manifest")
    echo "check_handoff: manifest.csv: PASS, ${#listed[@]} files, $run_commit" | tee -a "$lines"
else
    echo "check_handoff: manifest.csv: FAIL, ${#problems[@]} problem(s)" | tee -a "$lines"
    printf '  %s\n' "${problems[@]}" | head -n 10
fi

# Run one session, keeping its verdict lines. Warnings outside the reads that the session judges fail it too.
run_session() {
    local label="$1" log="$2"
    shift 2
    local start=$SECONDS
    echo "check_handoff: $label session started, log $log"
    timeout 1800 "$@" > "$log" 2>&1
    local status=$?
    grep "^check_handoff: \|^  " "$log" | tee -a "$lines"
    local stray
    stray=$(grep -E "^(\[WARNING|\[ERROR|Warning|Error|WARNING|ERROR)" "$log" | head -n 5)
    if [ -n "$stray" ]; then
        echo "check_handoff: $label: FAIL, messages outside the judged reads:" | tee -a "$lines"
        echo "$stray" | sed 's/^/  /'
    fi
    if [ $status -ne 0 ] && ! grep -q ": FAIL" "$log"; then
        echo "check_handoff: $label: FAIL, the session ended with exit $status; last lines of $log:" | tee -a "$lines"
        tail -n 5 "$log" | sed 's/^/  /'
    fi
    echo "check_handoff: $label session ended in $((SECONDS - start)) s"
}

# Read each abstract in OpenROAD against the slow timing model
for level in $levels; do
    run_session "$level abstract" "$out/${level}_lef.log" \
        env CHECK_FOLDER="$folder" CHECK_OUT="$out" CHECK_DESIGN="$level" CHECK_TECH_LEF="$platform/lef/sg13g2_tech.lef" \
        openroad -no_init -no_splash -exit -threads 1 scripts/check_handoff_lef.tcl
done

# Read the netlist, models, parasitics and constraints in sta, each corner with one mode, so that every file is read once
for level in $levels; do
    partitions=""
    [ "$level" = warthog_imc ] && partitions=imc_lane
    for session in "slow func" "typ shift" "fast bist"; do
        read -r corner mode <<< "$session"
        case "$corner" in
            slow) kit="$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $sram_libs/${sram}_slow_1p08V_125C.lib" ;;
            typ) kit="$platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib $sram_libs/${sram}_typ_1p20V_25C.lib" ;;
            fast) kit="$platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $sram_libs/${sram}_fast_1p32V_m55C.lib" ;;
        esac
        run_session "$level $corner $mode" "$out/${level}_${corner}_$mode.log" \
            env CHECK_FOLDER="$folder" CHECK_OUT="$out" CHECK_DESIGN="$level" CHECK_CORNER="$corner" CHECK_MODE="$mode" \
            CHECK_KIT_LIBS="$kit" CHECK_PARTITIONS="$partitions" \
            sta -no_init -no_splash -exit -threads "$threads" scripts/check_handoff_timing.tcl
    done
done

# Load each layout in KLayout
for level in $levels; do
    run_session "$level layout" "$out/${level}_gds.log" "$python" scripts/check_handoff_gds.py "$folder" "$level"
done

# Every listed file must have been read back, and nothing may have failed
files_failed=0
for file in "${listed[@]}"; do
    if ! grep -qF "check_handoff: $file: PASS" "$lines"; then
        grep -qF "check_handoff: $file: FAIL" "$lines" || echo "check_handoff: $file: FAIL, not read back" | tee -a "$lines"
    fi
    grep -qF "check_handoff: $file: FAIL" "$lines" && files_failed=$((files_failed + 1))
done
failures=$(grep -c ": FAIL" "$lines")
if [ ${#listed[@]} -gt 0 ] && [ "$failures" -eq 0 ]; then
    echo "check_handoff: ${#listed[@]} files read back, PASS"
    exit 0
fi
echo "check_handoff: $files_failed of ${#listed[@]} files failed, $failures failing lines in all, FAIL"
exit 1
