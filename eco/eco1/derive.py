"""Derive functional ECO 1's patch plan from the start database.

Run as: openroad -python -exit eco/eco1/derive.py START.odb PLAN.tcl

The corrected RTL (bsf_apb_regs) changes one signal: commit_start gains the
term reset_n, the pclk synchronizer's output of presetn. In the start netlist
that signal is one net, u_regs/commit_start, driven by one cell, whose output
pin moves to a new net; a new two-input AND takes that net and a copy of
reset_n and drives u_regs/commit_start again. Every load of commit_start
then sees the new function, and no other net changes its function.

The plan names:
- the driver of commit_start and its output pin;
- the copy of reset_n to tap: a net of pclk_reset_n's buffer tree (buffers
  only, so each carries reset_n itself) that has room for one more load
  under Liberty's fanout limit of 8, the one nearest the new cell;
- the new cell's site: a run of whole filler cells in one row, abutting,
  whose widths add up to exactly the new cell's width, so that only those
  fillers are removed and no new filler is needed; of those runs, the one
  nearest the median of the pins that the new cell joins (the driver's output
  and commit_start's loads), among those under which no signal wire has a
  Metal1 or Via1 shape, preferring those with at most one Metal2 shape over
  it (Metal2 runs upright over nearly every site, and one wire leaves four of
  the cell's five tracks free for the router's pin access).
"""

import sys

import odb

DRIVEN_NET = "u_regs/commit_start"
RESET_NET = "pclk_reset_n"
NEW_CELL = "sg13g2_and2_1"
NEW_INST = "u_regs/eco1_commit_start_reset"
NEW_NET = "u_regs/eco1_commit_start_unreset"
FANOUT_LIMIT = 8
FILLERS = ("sg13g2_fill_1", "sg13g2_fill_2", "sg13g2_fill_4", "sg13g2_fill_8")
# Rows searched above and below the median pin
ROW_REACH = 12


def fail(message):
    print(f"derive: {message}")
    sys.exit(1)


def signal_loads(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal()]


def driver_of(net):
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    if len(drivers) != 1 or net.getBTerms():
        fail(f"{net.getName()} has {len(drivers)} cell drivers and {len(net.getBTerms())} ports, not one driver")
    return drivers[0]


def pin_xy(iterm):
    found, x, y = iterm.getAvgXY()
    if not found:
        fail(f"pin {iterm.getInst().getName()}/{iterm.getMTerm().getName()} has no shape")
    return x, y


def reset_tree(block):
    """Nets of the reset net's tree of non-inverting buffers, the root first."""
    root = block.findNet(RESET_NET)
    if root is None:
        fail(f"no net {RESET_NET}")
    nets = [root]
    index = 0
    while index < len(nets):
        for iterm in signal_loads(nets[index]):
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            if master.startswith("sg13g2_buf_"):
                output = inst.findITerm("X").getNet()
                if output is not None and output not in nets:
                    nets.append(output)
        index += 1
    return nets


def wire_shapes(block, layers):
    """Signal wire shapes on the named layers, as (layer, box) tuples."""
    shapes = []
    itr = odb.dbWirePathItr()
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        itr.begin(wire)
        while itr.getNextPath(path):
            while itr.getNextShape(shape):
                box = shape.shape
                if box.isVia():
                    via = box.getTechVia()
                    names = [via.getBottomLayer().getName(), via.getTopLayer().getName()]
                    name = "Via1" if names == ["Metal1", "Metal2"] else None
                else:
                    name = shape.layer.getName()
                if name in layers:
                    shapes.append((name, box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return shapes


def main():
    if len(sys.argv) != 3:
        fail("usage: derive.py START.odb PLAN.tcl")
    start, plan = sys.argv[1:]
    db = odb.dbDatabase.create()
    odb.read_db(db, start)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    net = block.findNet(DRIVEN_NET)
    if net is None:
        fail(f"no net {DRIVEN_NET}")
    driver = driver_of(net)
    loads = signal_loads(net)
    if not loads:
        fail(f"{DRIVEN_NET} has no load")
    if block.findInst(NEW_INST) is not None or block.findNet(NEW_NET) is not None:
        fail("the start database already holds the patch's names")

    points = [pin_xy(driver)] + [pin_xy(iterm) for iterm in loads]
    xs = sorted(x for x, _ in points)
    ys = sorted(y for _, y in points)
    median_x = xs[len(xs) // 2]
    median_y = ys[len(ys) // 2]

    master = db.findMaster(NEW_CELL)
    width = master.getWidth()
    height = master.getHeight()

    # Runs of abutting fillers with exactly the new cell's width
    rows = sorted(block.getRows(), key=lambda row: abs(row.getOrigin()[1] - median_y))[:2 * ROW_REACH + 1]
    row_cells = {row.getOrigin()[1]: [] for row in rows}
    for inst in block.getInsts():
        x, y = inst.getLocation()
        if y in row_cells and inst.getMaster().getHeight() == height:
            row_cells[y].append(inst)
    candidates = []
    for row in rows:
        row_y = row.getOrigin()[1]
        cells = sorted(row_cells[row_y], key=lambda inst: inst.getLocation()[0])
        for first in range(len(cells)):
            run = []
            total = 0
            for inst in cells[first:]:
                if inst.getMaster().getName() not in FILLERS:
                    break
                if run and inst.getLocation()[0] != run[-1].getLocation()[0] + run[-1].getMaster().getWidth():
                    break
                run.append(inst)
                total += inst.getMaster().getWidth()
                if total >= width:
                    break
            if total == width:
                x = run[0].getLocation()[0]
                distance = abs(x + width // 2 - median_x) + abs(row_y + height // 2 - median_y)
                candidates.append((distance, x, row_y, row.getOrient(), [inst.getName() for inst in run]))
    if not candidates:
        fail("no run of fillers fits the new cell near its pins")
    candidates.sort()

    shapes = wire_shapes(block, {"Metal1", "Via1", "Metal2"})
    chosen = None
    for distance, x, y, orient, fillers in candidates[:200]:
        over = [s for s in shapes if s[1] < x + width and s[3] > x and s[2] < y + height and s[4] > y]
        if any(s[0] in ("Metal1", "Via1") for s in over):
            continue
        metal2 = len(over)
        key = (metal2 > 1, distance)
        if chosen is None or key < chosen[0]:
            chosen = (key, x, y, orient, fillers, metal2)
    if chosen is None:
        fail("every nearby run of fillers has Metal1 wiring over it")
    _, x, y, orient, fillers, metal2 = chosen

    # The nearest copy of reset_n with room for one more load
    taps = []
    for tree_net in reset_tree(block):
        count = len(signal_loads(tree_net))
        if count >= FANOUT_LIMIT:
            continue
        pins = [pin_xy(iterm) for iterm in tree_net.getITerms()]
        reach = min(abs(px - (x + width // 2)) + abs(py - (y + height // 2)) for px, py in pins)
        taps.append((reach, tree_net.getName(), count))
    if not taps:
        fail(f"no net of {RESET_NET}'s tree has room for one more load")
    taps.sort()
    reach, tap, tap_loads = taps[0]

    with open(plan, "w") as out:
        out.write("# Generated by eco/eco1/derive.py from the start database; do not edit.\n")
        out.write(f"# commit_start: driver {driver.getInst().getName()} ({driver.getInst().getMaster().getName()}),"
                  f" {len(loads)} loads, median pin at ({median_x / dbu:.3f}, {median_y / dbu:.3f}) um\n")
        out.write(f"# site: {len(candidates)} filler runs of {width / dbu:.2f} um within {ROW_REACH} rows,"
                  f" the chosen one {chosen[0][1] / dbu:.1f} um from the median pin, {metal2} Metal2 shapes over it\n")
        out.write(f"# reset tap: {len(taps)} nets of {RESET_NET}'s tree with room, the chosen one with"
                  f" {tap_loads} loads and a pin {reach / dbu:.1f} um from the new cell\n")
        out.write(f"set eco1_driven_net {{{DRIVEN_NET}}}\n")
        out.write(f"set eco1_driver {{{driver.getInst().getName()}}}\n")
        out.write(f"set eco1_driver_pin {driver.getMTerm().getName()}\n")
        out.write(f"set eco1_new_net {{{NEW_NET}}}\n")
        out.write(f"set eco1_new_inst {{{NEW_INST}}}\n")
        out.write(f"set eco1_new_master {NEW_CELL}\n")
        out.write(f"set eco1_new_pins {{A {{{NEW_NET}}} B {{{tap}}} X {{{DRIVEN_NET}}}}}\n")
        out.write(f"set eco1_reset_tap {{{tap}}}\n")
        out.write(f"set eco1_location {{{x} {y}}}\n")
        out.write(f"set eco1_orient {orient}\n")
        out.write(f"set eco1_fillers {{{' '.join(fillers)}}}\n")
    print(f"derive: {NEW_INST} at ({x / dbu:.2f}, {y / dbu:.2f}) {orient} over {' '.join(fillers)}; "
          f"B from {tap} ({tap_loads} loads); plan in {plan}")


main()
