"""Floorplan picture of a placed or routed database: cells by unit beside the SRAMs, no power grid."""

import argparse
import os
import re
import sys

import klayout.db as kdb
import klayout.lay as klay
import odb
import openroad

# Units by instance name prefix, in legend order
UNITS = [
    ("u_bitmap", "bitmap input", "#e6194b"),
    ("u_buffer", "stripe buffer control", "#f58231"),
    ("u_group0", "group 0", "#3cb44b"),
    ("u_group1", "group 1", "#4363d8"),
    ("u_group2", "group 2", "#42d4f4"),
    ("u_group3", "group 3", "#f032e6"),
    ("u_skew", "skew FIFOs", "#d4b000"),
    ("u_packer", "link packer", "#800000"),
    ("u_estimator", "estimator", "#9a6324"),
    ("u_config", "configuration port", "#469990"),
    ("u_regs", "APB registers", "#000075"),
    ("u_clock", "clock generator", "#ff0000"),
]
CLOCK_TREE = ("clock tree", "#505050")
PORT_BUFFERS = ("port buffers", "#000000")
OTHER = ("repair buffers, scan latches", "#b0b0b0")
SRAM_FILL = "#e8e8e8"
SRAM_FRAME = "#404040"
TEXT = "#000000"


def load_block(path, lefs):
    if path.endswith(".odb"):
        database = odb.dbDatabase.create()
        database = odb.read_db(database, path)
        return database.getChip().getBlock()
    tech = openroad.Tech()
    for lef in lefs:
        tech.readLef(lef)
    design = openroad.Design(tech)
    design.readDef(path)
    # The design owns its database, so it must outlive the block
    load_block.keep = (tech, design)
    return design.getBlock()


# The flow's own LEFs, whose technology has the via rules of its DEF
def flow_lefs():
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
    sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
    return [
        os.path.join(platform, "sg13g2_tech.lef"),
        os.path.join(platform, "sg13g2_stdcell.lef"),
        os.path.join(sram, "RM_IHPSG13_2P_512x32_c2_bm_bist.lef"),
    ]


def category(name):
    unit = name.split("/", 1)[0]
    for prefix, _, _ in UNITS:
        if unit == prefix:
            return prefix
    if name.startswith(("clkbuf", "clkload", "clk_", "clknet")) or "_clk_" in name:
        return CLOCK_TREE[0]
    if re.fullmatch(r"(input|output)\d+|scan_(in|out)_buffer_\d+", name):
        return PORT_BUFFERS[0]
    return OTHER[0]


# SRAM label from its instance path, e.g. u_group2/u_sram_odd/u_macro
def sram_label(name):
    parts = name.split("/")
    group = parts[0].replace("u_group", "group ")
    parity = parts[1].replace("u_sram_", "") if len(parts) > 1 else ""
    return f"{group} {parity}".strip()


# Text as polygons, its lower left corner at (x, y) or its centre at centre
def text_region(text, height, dbu, x=0.0, y=0.0, centre=None):
    generator = kdb.TextGenerator.default_generator()
    region = generator.text(text, dbu, height / generator.dheight())
    bounds = region.bbox()
    if centre is not None:
        region.move(round(centre.x / dbu) - bounds.center().x, round(centre.y / dbu) - bounds.center().y)
    else:
        region.move(round(x / dbu) - bounds.left, round(y / dbu) - bounds.bottom)
    return region


def main():
    parser = argparse.ArgumentParser(description=__doc__, epilog="Run it with openroad -python -exit, whose "
                                     "Python has odb and KLayout.")
    parser.add_argument("database", help="placed or final .odb, or a .def read with the flow's LEFs")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=1400, help="picture width in pixels")
    parser.add_argument("--lef", action="append", default=[], help="LEFs for a .def (default: the flow's)")
    args = parser.parse_args(sys.argv[1:])

    block = load_block(args.database, args.lef or flow_lefs())
    if block is None:
        sys.exit(f"floorplan_image: no design in {args.database}")
    scale = 1.0 / block.getDbUnitsPerMicron()

    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("floorplan")
    extra = [CLOCK_TREE, PORT_BUFFERS, OTHER]
    names = [prefix for prefix, _, _ in UNITS] + [name for name, _ in extra]
    layers = {name: layout.layer(index + 1, 0) for index, name in enumerate(names)}
    sram_layer = layout.layer(100, 0)
    outline_layer = layout.layer(101, 0)
    text_layer = layout.layer(102, 0)
    counts = dict.fromkeys(names, 0)

    def box(rect):
        return kdb.DBox(rect.xMin() * scale, rect.yMin() * scale, rect.xMax() * scale, rect.yMax() * scale)

    # Die and core outlines
    die = box(block.getDieArea())
    core = box(block.getCoreArea())
    for rect in (die, core):
        frame = kdb.DPolygon(rect).to_itype(layout.dbu)
        top.shapes(outline_layer).insert(kdb.Region(frame) - kdb.Region(frame).sized(-800))

    # Cells and macros
    unplaced = 0
    srams = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isFiller():
            continue
        if not inst.isPlaced():
            unplaced += 1
            continue
        if master.isBlock():
            srams.append(inst)
            top.shapes(sram_layer).insert(box(inst.getBBox()))
            continue
        name = category(inst.getName())
        counts[name] += 1
        top.shapes(layers[name]).insert(box(inst.getBBox()))
    if unplaced:
        sys.exit(f"floorplan_image: {unplaced} instances are not placed in {args.database}")
    if not sum(counts.values()):
        sys.exit(f"floorplan_image: no placed standard cells in {args.database}")

    # SRAM labels
    labels = kdb.Region()
    for inst in srams:
        rect = box(inst.getBBox())
        labels += text_region(sram_label(inst.getName()), 0.25 * rect.height(), layout.dbu, centre=rect.center())

    # Legend to the east of the die
    entry = 0.032 * die.height()
    x = die.right + 0.04 * die.width()
    y = die.top - entry
    legend = [(prefix, f"{prefix}  {label}", colour) for prefix, label, colour in UNITS]
    legend += [(name, name, colour) for name, colour in extra]
    for name, label, _ in legend:
        if not counts[name]:
            continue
        top.shapes(layers[name]).insert(kdb.DBox(x, y, x + entry, y + entry * 0.8))
        labels += text_region(f"{label} ({counts[name]})", 0.6 * entry, layout.dbu, x + 1.5 * entry, y)
        y -= 1.45 * entry
    y -= 0.5 * entry
    top.shapes(sram_layer).insert(kdb.DBox(x, y, x + entry, y + entry * 0.8))
    labels += text_region("SRAM 512x32", 0.6 * entry, layout.dbu, x + 1.5 * entry, y)
    y -= 2.0 * entry
    for line in ("pins: bm_* west, lnk_* east,", "stg_*, dfl_*, clk_f, scan_*, apb_* south"):
        labels += text_region(line, 0.5 * entry, layout.dbu, x, y)
        y -= 1.2 * entry
    y -= 0.5 * entry
    labels += text_region(os.path.basename(args.database), 0.5 * entry, layout.dbu, x, y)
    top.shapes(text_layer).insert(labels)

    # Drawing
    view = klay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.select_cell(view.cellview(index).layout().cell("floorplan").cell_index(), index)

    def style(layer_index, fill, frame):
        info = layout.get_info(layer_index)
        node = klay.LayerPropertiesNode()
        node.source = f"{info.layer}/{info.datatype}@{index + 1}"
        node.fill_color = int(fill[1:], 16)
        node.frame_color = int(frame[1:], 16)
        node.dither_pattern = 0
        node.width = 1
        view.insert_layer(view.end_layers(), node)

    colours = {prefix: colour for prefix, _, colour in UNITS}
    colours.update(dict(extra))
    style(sram_layer, SRAM_FILL, SRAM_FRAME)
    for name in names:
        style(layers[name], colours[name], colours[name])
    style(outline_layer, TEXT, TEXT)
    style(text_layer, TEXT, TEXT)
    view.max_hier()
    view.zoom_fit()

    bounds = top.dbbox()
    height = int(args.width * bounds.height() / bounds.width())
    view.save_image(args.png, args.width, height)
    print(f"floorplan_image: {args.png}, {sum(counts.values())} cells, {len(srams)} macros")


if __name__ == "__main__":
    main()
