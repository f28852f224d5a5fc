#!/usr/bin/env bash
# Antenna rule on a layout's GDS, with the SRAMs' own metal and gates, counting a driver or diode
# only from the metal that joins it to the gate.
#
#   tests/flow/antenna_strict.sh GDS OUT_DIR
#
# The kit's antenna deck counts a net's diode or driver for all of its metal, even where only a higher
# metal joins it; the run-time copy that this script writes (OUT_DIR/antenna_strict.drc, never kept in
# the project) counts a layer's metal only while no diode or driver is joined at that layer, and then
# applies the ratio without a diode (Ant.b, Ant.d) to every net. Passes only with no marker in any
# antenna category; a run that stops, a report without the categories, or an edit of the deck that
# did not take, fails.
set -euo pipefail

gds=${1:?GDS}
out=${2:?output folder}
# KLayout takes a relative report path from the GDS's folder, so both paths are made absolute
gds=$(realpath -m "$gds")
out=$(realpath -m "$out")
threads=${ANTENNA_THREADS:-4}
deck_dir=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
[ -s "$gds" ] || { echo "antenna_strict: no GDS at $gds" >&2; exit 1; }
[ -s "$deck_dir/antenna.drc" ] || { echo "antenna_strict: no antenna deck in $deck_dir" >&2; exit 1; }
mkdir -p "$out"
deck=$out/antenna_strict.drc
report=$out/antenna_strict.lyrdb
rm -f "$deck" "$report"

sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" "$deck_dir/antenna.drc" > "$deck"
# Each of the four edits must have taken
for edit in "put('has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})' "script_dir = '$deck_dir'"; do
  grep -qF "$edit" "$deck" || { echo "antenna_strict: the deck copy lacks: $edit" >&2; exit 1; }
done

klayout -b -r "$deck" -rd input="$gds" -rd topcell="${ANTENNA_TOPCELL:-hpd}" -rd report="$report" -rd threads="$threads" \
  > "$out/antenna_strict.log" 2>&1 || { tail -n 5 "$out/antenna_strict.log" >&2; echo "antenna_strict: klayout stopped" >&2; exit 1; }
# KLayout exits 0 when it cannot write the report
if grep -q "^ERROR" "$out/antenna_strict.log" || [ ! -s "$report" ]; then
  grep "^ERROR" "$out/antenna_strict.log" >&2 || true
  echo "antenna_strict: klayout wrote no report, or an error" >&2
  exit 1
fi

python3 - "$report" <<'EOF'
import sys
import xml.etree.ElementTree as ET

root = ET.parse(sys.argv[1]).getroot()
categories = [c.findtext("name").strip("'") for c in root.find("categories").findall("category")]
layers = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
vias = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
expected = ["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"] + [f"Ant.b_{m}" for m in layers] + \
    [f"Ant.d_{v}" for v in vias]
missing = [name for name in expected if name not in categories]
if missing:
    sys.exit(f"antenna_strict: report lacks categories {', '.join(missing)}")
# Each marker: its category, the gate's place and the cumulative ratio that broke the limit
counts = {}
for item in root.find("items").findall("item"):
    name = item.findtext("category").strip("'")
    counts[name] = counts.get(name, 0) + 1
    where, ratio = "", None
    for value in item.find("values").findall("value"):
        text = value.text or ""
        if text.startswith("polygon: ("):
            x, y = text[len("polygon: ("):].split(";")[0].split(",")
            where = f"({float(x):.2f}, {float(y):.2f})"
        elif text.startswith("[#sum_") or text.startswith("[#m1_ratio]"):
            ratio = max(ratio or 0.0, float(text.split()[-1]))
    print(f"{name} at {where}: ratio {ratio:.1f}" if ratio is not None else f"{name} at {where}")
total = sum(counts.values())
print(f"antenna_strict: {total} markers in {len(counts)} categories, {len(categories)} categories checked")
sys.exit(1 if total else 0)
EOF
