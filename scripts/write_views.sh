#!/bin/bash
# Hand-off views of a routed Judith-BSF database, each read back once
set -e
cd "$(dirname "$0")/.."
run=${1:-build/flow/results/ihp-sg13g2/judith_bsf/eco}
out=${2:-build/views}
parasitics=${3:-build/signoff/judith_bsf/parasitics}
threads=${THREADS:-8}
python=${PYTHON_EXE:-python3}
design=judith_bsf
corners="slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C"
modes="func shift"
odb=$run/6_final.odb

# Views
views="$design.gds $design.lef $design.v ${design}_power.v"
for corner in $corners; do
  views="$views ${design}_$corner.spef"
  for mode in $modes; do
    views="$views ${design}_${mode}_$corner.lib ${design}_${mode}_$corner.sdc"
  done
done

for file in "$odb" "$run/6_final.gds"; do
  if [ ! -s "$file" ]; then
    echo "views: $file is missing"
    exit 1
  fi
done
mkdir -p "$out/logs"
for view in $views; do
  rm -f "$out/$view"
done

session() {
  local name=$1
  shift
  local start=$SECONDS
  if ! env "$@" VIEWS_ODB="$odb" VIEWS_OUT="$out" \
      openroad -exit -no_init -threads "$threads" scripts/write_views.tcl > "$out/logs/$name.log" 2>&1; then
    tail -20 "$out/logs/$name.log"
    echo "views: $name failed, see $out/logs/$name.log"
    exit 1
  fi
  grep '^views: ' "$out/logs/$name.log" | tail -3 || true
  echo "views: $name $((SECONDS - start)) s"
}

# Layout and netlists
cp "$run/6_final.gds" "$out/$design.gds"
session layout VIEWS_STEP=layout

# Parasitics
# Sign-off's extraction serves when it is newer than the database. The
# timing step fails on a file that does not match it.
for corner in $corners; do
  if [ "$parasitics/$corner.spef" -nt "$odb" ]; then
    cp "$parasitics/$corner.spef" "$out/${design}_$corner.spef"
    echo "views: parasitics_$corner from $parasitics"
  else
    session "parasitics_$corner" VIEWS_STEP=parasitics VIEWS_CORNER="$corner"
  fi
done

# Timing models and constraints, one session for each mode and corner
for mode in $modes; do
  for corner in $corners; do
    session "timing_${mode}_$corner" VIEWS_STEP=timing VIEWS_MODE="$mode" VIEWS_CORNER="$corner"
  done
done

# Every view written
for view in $views; do
  if [ ! -s "$out/$view" ]; then
    echo "views: $out/$view was not written"
    exit 1
  fi
done

# Read-back: LEF and Liberty, then the netlist with each mode's SDC and the
# slow corner's SPEF, in OpenROAD
session check_abstract VIEWS_STEP=check_abstract
for mode in $modes; do
  session "check_netlist_$mode" VIEWS_STEP=check_netlist VIEWS_MODE="$mode" VIEWS_CORNER=slow_1p08V_125C
done

# Read-back: GDS in KLayout against the LEF outline and pins
# Layers come from the flow's own GDS map. Empty cells deeper down are the
# SRAM's own, as its GDS has them.
if ! "$python" - "$out/$design.gds" "$out/$design.lef" "$FLOW_HOME/platforms/ihp-sg13g2/sg13g2.map" \
    > "$out/logs/check_gds.log" 2>&1 <<'EOF'
import re
import sys

import klayout.db as kdb

gds_path, lef_path, map_path = sys.argv[1:4]
faults = []

# GDS layers of the flow's map
pin_layers = {}
label_layers = {}
outline_layer = None
for line in open(map_path):
    fields = line.split()
    if len(fields) != 4 or not fields[2].isdigit():
        continue
    name, purposes, layer, datatype = fields[0], fields[1].split(","), int(fields[2]), int(fields[3])
    if name == "NAME" and purposes[0].endswith("/PIN"):
        label_layers[purposes[0][:-4]] = (layer, datatype)
    elif name == "DIEAREA":
        outline_layer = (layer, datatype)
    elif purposes == ["PIN", "LEFPIN"]:
        pin_layers[name] = (layer, datatype)

# LEF outline and pins
lef = open(lef_path).read()
size = re.search(r"\n  SIZE (\S+) BY (\S+) ;", lef)
outline = kdb.DBox(0, 0, float(size.group(1)), float(size.group(2)))
pins = {}
for name, body in re.findall(r"^  PIN (\S+)\n(.*?)\n  END \1$", lef, re.S | re.M):
    shapes = []
    for block in re.split(r"\n\s+LAYER ", body)[1:]:
        layer = block.split()[0]
        for rect in re.findall(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", block):
            shapes.append((layer, kdb.DBox(*map(float, rect))))
    pins[name] = shapes

layout = kdb.Layout()
layout.read(gds_path)
tops = [cell.name for cell in layout.top_cells()]
if tops != ["judith_bsf"]:
    faults.append(f"top cells {tops}, not judith_bsf")
top = layout.cell("judith_bsf")

# Outline
index = layout.find_layer(*outline_layer)
boundary = kdb.Region(top.begin_shapes_rec(index)).bbox().to_dtype(layout.dbu) if index is not None else None
if boundary != outline:
    faults.append(f"die outline {boundary}, LEF outline {outline}")
if not top.dbbox().inside(outline):
    faults.append(f"layout {top.dbbox()} reaches beyond the LEF outline {outline}")

# Cells placed in the top have their layout
empty = sorted({layout.cell(child).name for child in top.each_child_cell() if layout.cell(child).is_empty()})
if empty:
    faults.append(f"{len(empty)} placed cells without layout: {empty[:5]}")

# Pins and their labels
labels = {}
for layer_name, (layer, datatype) in label_layers.items():
    index = layout.find_layer(layer, datatype)
    if index is None:
        continue
    for shape in top.shapes(index).each():
        if shape.is_text():
            labels.setdefault(shape.text.string, []).append((layer_name, shape.dtext.trans.disp))
missing = []
for name, shapes in pins.items():
    found = False
    for layer_name, box in shapes:
        index = layout.find_layer(*pin_layers[layer_name])
        drawn = index is not None and not (kdb.Region(top.shapes(index)) & kdb.Region(box.to_itype(layout.dbu))).is_empty()
        labelled = any(label_layer == layer_name and box.contains(kdb.DPoint(point.x, point.y))
                       for label_layer, point in labels.get(name, []))
        found = found or (drawn and labelled)
    if not found:
        missing.append(name)
if missing:
    faults.append(f"{len(missing)} LEF pins without a pin shape and label in the GDS: {missing[:5]}")

for fault in faults:
    print(f"views: FAIL {fault}")
print(f"views: GDS {outline.width()} x {outline.height()} um, {len(pins)} pins, {layout.cells()} cells")
sys.exit(1 if faults else 0)
EOF
then
  cat "$out/logs/check_gds.log"
  echo "views: GDS read-back failed"
  exit 1
fi
cat "$out/logs/check_gds.log"

ls -l $(for view in $views; do echo "$out/$view"; done)
