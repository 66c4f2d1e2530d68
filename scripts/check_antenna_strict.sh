#!/usr/bin/env bash
# Antenna check of a streamed GDS with a stricter copy of the kit's antenna deck
#
# The kit's deck passes a gate whose net reaches a driver's diffusion only through a higher metal, and the
# sign-off's antenna check reads the partitions' and the SRAMs' abstracts, which carry no inner wires. The copy,
# made at run time from the kit's deck, counts a net as protected only by a diode that the net itself holds, and
# reads the merged layout flat with the SRAMs' and the partitions' own wires. A gate over the deck's limit of 200
# and up to --limit is reported and may stand; one over --limit fails.
set -euo pipefail

usage() {
  cat <<'EOF'
usage: scripts/check_antenna_strict.sh [options]
  --gds FILE      streamed layout (build/warthog_imc/final.gds)
  --top CELL      top cell (warthog_imc)
  --out DIR       deck, report and log (build/checks/antenna_strict)
  --limit RATIO   ratio that fails (220)
EOF
}

gds=build/warthog_imc/final.gds
top=warthog_imc
out=build/checks/antenna_strict
limit=220
while [ $# -gt 0 ]; do
  case "$1" in
    --gds) gds="$2"; shift ;;
    --top) top="$2"; shift ;;
    --out) out="$2"; shift ;;
    --limit) limit="$2"; shift ;;
    -h|--help) usage; exit 0 ;;
    *) echo "antenna_strict: unknown option $1" >&2; usage >&2; exit 2 ;;
  esac
  shift
done

fail() { echo "antenna_strict: $*"; echo "ANTENNA_STRICT FAIL"; exit 1; }
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
[ -f "$gds" ] || fail "no layout $gds"
command -v klayout >/dev/null || fail "klayout is not installed"
python=${PYTHON_EXE:-python3}
decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
[ -f "$decks/antenna.drc" ] || fail "the kit's antenna deck is missing: $decks/antenna.drc"
mkdir -p "$out"
out=$(cd "$out" && pwd)
rm -f "$out/antenna.lyrdb" "$out/strict.drc"

# The copy: no gate counts as protected by a diode elsewhere, each ratio is zero only where its own net holds a
# diode of over 0.16 um2, and the deck's helpers are found in the kit
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$decks'|" "$decks/antenna.drc" > "$out/strict.drc"
changed=$(diff "$decks/antenna.drc" "$out/strict.drc" | grep -c '^>' || true)
[ "$changed" -eq 4 ] || fail "the kit's deck no longer matches the copy's edits ($changed lines changed, 4 expected)"

echo "antenna_strict: $gds, top cell $top, failing above $limit"
start=$(date +%s)
if ! klayout -b -r "$out/strict.drc" -rd input="$(cd "$(dirname "$gds")" && pwd)/$(basename "$gds")" -rd topcell="$top" \
    -rd report="$out/antenna.lyrdb" > "$out/run.log" 2>&1; then
  tail -5 "$out/run.log"
  fail "klayout stopped, log $out/run.log"
fi
echo "antenna_strict: deck took $(( $(date +%s) - start )) s"
[ -f "$out/antenna.lyrdb" ] || fail "the deck wrote no report"

# Each flagged gate once, by its place, with its worst ratio and the rules that flag it
"$python" - "$out/antenna.lyrdb" "$limit" <<'EOF'
import sys
import klayout.db as kdb
import klayout.rdb as rdb

report, limit = sys.argv[1], float(sys.argv[2])
database = rdb.ReportDatabase("")
database.load(report)
gates = []
categories = 0
for category in database.each_category():
    categories += 1
    for item in database.each_item_per_category(category.rdb_id()):
        box = None
        ratios = []
        for value in item.each_value():
            if value.is_polygon():
                box = value.polygon().bbox()
            elif value.is_box():
                box = value.box()
            elif value.is_float():
                ratios.append(value.float())
        if box is None or not ratios:
            print(f"antenna_strict: an item of {category.name()} has no place or no ratio")
            print("ANTENNA_STRICT FAIL")
            sys.exit(1)
        centre = box.center()
        for gate in gates:
            if gate["centre"].distance(centre) < 3.0:
                gate["ratio"] = max(gate["ratio"], max(ratios))
                gate["rules"].add(category.name())
                break
        else:
            gates.append({"centre": centre, "ratio": max(ratios), "rules": {category.name()}})
if categories == 0:
    print("antenna_strict: the report holds no rule")
    print("ANTENNA_STRICT FAIL")
    sys.exit(1)
over = [gate for gate in gates if gate["ratio"] > limit]
for gate in sorted(gates, key=lambda gate: -gate["ratio"]):
    verdict = "fails" if gate["ratio"] > limit else "stands"
    print(f"antenna_strict: gate at ({gate['centre'].x:.2f}, {gate['centre'].y:.2f}) um: ratio {gate['ratio']:.1f}, "
          f"{verdict}; {', '.join(sorted(gate['rules']))}")
print(f"antenna_strict: {len(gates)} gates over the deck's limit, {len(over)} over {limit:g}, {categories} rules read")
print("ANTENNA_STRICT " + ("FAIL" if over else "PASS"))
sys.exit(1 if over else 0)
EOF
