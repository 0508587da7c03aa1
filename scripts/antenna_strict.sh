#!/bin/sh
# Antenna rule on a GDS file, counting a driver or a diode only from the metal that joins it
#
#   scripts/antenna_strict.sh GDS TOPCELL OUT
#
# The kit's antenna deck counts a net's diffusion (a driver or a diode) on
# every layer once any layer joins it, and then allows a ratio of 20,000
# (rule Ant.e), so a gate that sees a long wire before a higher metal joins its
# driver passes. This check runs a copy of the kit's deck, made here in OUT at
# run time, in which a layer's area counts unless a diffusion of more than
# 0.16 um2 is joined to the gate by that layer or a lower one, against the
# rules without a diode (Ant.b, metal, 200; Ant.d, vias, 20). The gates and
# wires inside the SRAMs count, since the GDS holds them.
#
# Every marker of the report fails the check, and so do a missing kit deck, a
# copy that differs from the kit's in other than the four expected lines, a
# KLayout error, a missing or unreadable report and a report without the
# deck's antenna categories. The summary and every marker with its ratio go to
# OUT/antenna_strict.txt.
set -u
gds=$1
top=$2
out=$3
mkdir -p "$out"
out=$(cd "$out" && pwd)
summary=$out/antenna_strict.txt
rm -f "$summary" "$out/antenna.lyrdb" "$out/strict.drc"

fail() {
  echo "antenna-strict: FAIL, $*" | tee -a "$summary"
  exit 1
}

deck_dir=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
[ -f "$deck_dir/antenna.drc" ] || fail "no kit antenna deck at $deck_dir/antenna.drc"
[ -f "$gds" ] || fail "no GDS file $gds"
command -v klayout > /dev/null || fail "klayout not found"

# The copy: the diode flag is never set, each layer evaluation reads the
# diffusion too, and a layer's area counts only while no diffusion is joined
sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
    -e 's/{ var =>/{ "d" => diode, var =>/' \
    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" \
    "$deck_dir/antenna.drc" > "$out/strict.drc"
changed=$(diff "$deck_dir/antenna.drc" "$out/strict.drc" | grep -c '^>')
[ "$changed" = 4 ] || fail "the deck copy changed $changed lines of the kit's deck, not 4"
grep -q "put('has_diode', 0)" "$out/strict.drc" || fail "the deck copy still sets the diode flag"
grep -q '{ "d" => diode, var => ' "$out/strict.drc" || fail "the deck copy does not read the diffusion per layer"
grep -q 'area(d) > 0.16 ? 0 : area(#{var})' "$out/strict.drc" || fail "the deck copy does not drop joined layers"

start=$(date +%s)
klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$top" -rd report="$out/antenna.lyrdb" \
  -rd log="$out/antenna_drc.log" > "$out/klayout.log" 2>&1
status=$?
end=$(date +%s)
[ $status -eq 0 ] || { tail -n 5 "$out/klayout.log"; fail "klayout exited with status $status"; }
grep -q 'Executing rules Ant.b and Ant.e' "$out/klayout.log" || fail "the deck did not reach the metal rules (klayout.log)"
[ -s "$out/antenna.lyrdb" ] || fail "no report $out/antenna.lyrdb"

python3 - "$out/antenna.lyrdb" "$gds" "$top" "$((end - start))" > "$summary" <<'PY'
import sys
import xml.etree.ElementTree as ET

report, gds, top, seconds = sys.argv[1:5]
try:
    root = ET.parse(report).getroot()
except ET.ParseError as error:
    print(f"antenna-strict: FAIL, the report does not parse: {error}")
    sys.exit(1)


def names(node, path=""):
    for category in node.findall("categories/category"):
        name = category.findtext("name")
        full = f"{path}.{name}" if path else name
        yield full
        yield from names(category, full)


categories = set(names(root))
wanted = [f"Ant.b_{m}" for m in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")]
missing = [c for c in wanted if c not in categories]
print(f"antenna-strict: {gds} (top cell {top}), {seconds} s")
if missing:
    print(f"antenna-strict: FAIL, the report lacks the categories {', '.join(missing)}")
    sys.exit(1)
# The deck's cumulative ratio of each category (Ant.b: metal, Ant.d: vias)
short = {"Metal2": "m2", "Metal3": "m3", "Metal4": "m4", "Metal5": "m5", "TopMetal1": "tm1", "TopMetal2": "tm2",
         "Via2": "v2", "Via3": "v3", "Via4": "v4", "TopVia1": "tv1", "TopVia2": "tv2"}
keys = {"Ant.b_Metal1": "m1_ratio", "Ant.d_Via1": "sum_v1"}
for layer, name in short.items():
    keys[f"Ant.b_{layer}" if "Metal" in layer else f"Ant.d_{layer}"] = ("sum_m1_" if "Metal" in layer else "sum_v1_") + name
items = root.findall("items/item")
counts = {}
for item in items:
    category = item.findtext("category").strip("'")
    counts[category] = counts.get(category, 0) + 1
    shape, ratio = "", "not given"
    for value in item.findall("values/value"):
        text = value.text or ""
        if text.startswith("polygon:") or text.startswith("box:"):
            shape = text
        elif category in keys and text.startswith(f"[#{keys[category]}] "):
            ratio = text.split()[-1]
    print(f"marker: {category} in {item.findtext('cell')}: ratio {ratio}, gate {shape}")
for category in sorted(counts):
    print(f"category {category}: {counts[category]} markers")
if items:
    print(f"antenna-strict: FAIL, {len(items)} markers in {len(counts)} categories")
    sys.exit(1)
print(f"antenna-strict: PASS, no marker in {len(categories)} categories")
PY
status=$?
cat "$summary"
exit $status
