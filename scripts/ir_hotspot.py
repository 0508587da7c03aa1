#!/usr/bin/env python3
"""IR-drop hot spot of sign-off runs: ir_hotspot.py LABEL:DUMP_DIR:SIGNOFF_DIR ..."""

import csv
import re
import sys
from collections import Counter, defaultdict

SUPPLY_V = 1.2
STRAP_PITCH = 75.6
LAST_VDD_STRAP = 2178.28
CORE_X1 = 2249.76


def read_tsv(path):
    with open(path) as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def plain(name):
    return name.replace("\\", "")


def cell_class(name, master):
    if "lgcp" in master:
        return "clock_gate"
    if master.startswith("RM_IHPSG13"):
        return "sram"
    if master.startswith("sg13g2_buf_16") or name.startswith("clkbuf") or name.startswith("clkload"):
        return "clock_buffer"
    if "dfr" in master or "dll" in master:
        return "flop"
    if name.startswith("output") or name.startswith("input"):
        return "port_buffer"
    if name.startswith("FILLER") or "fill" in master or "decap" in master:
        return "filler"
    return "logic"


def load(label, dump, signoff):
    run = {"label": label}
    power = {row["instance"]: float(row["total_w"]) for row in read_tsv(f"{signoff}/power/instances.tsv")}
    run["cells"] = {}
    for row in read_tsv(f"{dump}/instances.tsv"):
        name = row["instance"]
        x0, y0, x1, y1 = (float(row[k]) for k in ("x0", "y0", "x1", "y1"))
        run["cells"][name] = {
            "master": row["master"], "x0": x0, "y0": y0, "x": (x0 + x1) / 2, "y": (y0 + y1) / 2,
            "watts": power.get(name, 0.0), "class": cell_class(name, row["master"]),
        }

    # Power handed to the solver against the power table
    line = next(l for l in open(f"{signoff}/ir/VDD.tcl") if l.startswith("set ::so::watts"))
    solver = {plain(n): float(w) for n, w in re.findall(r'"([^"]*)" "([^"]*)"', line)}
    run["solver_w"] = sum(solver.values())
    run["solver_differ"] = sum(1 for n, w in solver.items() if abs(power.get(n, -1.0) - w) > 1e-15)
    run["table_w"] = sum(power.values())

    run["drop"] = {}
    for net in ("VDD", "VSS"):
        worst = (0.0, "", 0.0, 0.0)
        with open(f"{signoff}/ir/{net}.voltage.csv") as handle:
            for row in csv.DictReader(handle):
                volts = float(row["Voltage"])
                drop = SUPPLY_V - volts if net == "VDD" else volts
                if drop > worst[0]:
                    worst = (drop, plain(row["Instance"]), float(row["X location"]), float(row["Y location"]))
        run["drop"][net] = worst

    # Current down each Metal1 to Metal2 via, the foot of a rail's via stack
    run["stacks"] = {}
    for net in ("VDD", "VSS"):
        stacks = []
        with open(f"{signoff}/ir/{net}.current.csv") as handle:
            for row in csv.reader(handle):
                if row[0] == "Metal1" and row[3] == "Metal2":
                    stacks.append((float(row[6]), float(row[4]), float(row[5])))
        stacks.sort(reverse=True)
        run["stacks"][net] = stacks

    drivers = {}
    loads = defaultdict(list)
    outputs = defaultdict(list)
    for row in read_tsv(f"{dump}/pins.tsv"):
        if row["direction"] == "OUTPUT":
            drivers[row["net"]] = row["instance"]
            outputs[row["instance"]].append(row["net"])
        else:
            loads[row["net"]].append(row["instance"])
    run["ports"] = read_tsv(f"{dump}/ports.tsv")
    run["loads"] = loads
    run["outputs"] = outputs
    return run


def window(cells, x0, x1, y0, y1):
    return [c for c in cells.values() if x0 <= c["x"] < x1 and y0 <= c["y"] < y1]


def tree(run, root):
    cells = run["cells"]
    buffers, sinks, front = [], [], [root]
    while front:
        name = front.pop()
        master = cells[name]["master"]
        if name != root and not master.startswith(("sg13g2_buf", "sg13g2_inv", "sg13g2_dlygate")):
            sinks.append(name)
            continue
        buffers.append(name)
        for net in run["outputs"][name]:
            front.extend(run["loads"][net])
    return buffers, sinks


def span(cells, names):
    xs = [cells[n]["x"] for n in names]
    ys = [cells[n]["y"] for n in names]
    return f"x {min(xs):.0f}-{max(xs):.0f}, y {min(ys):.0f}-{max(ys):.0f}"


def report(run, hot_spots, trees):
    cells = run["cells"]
    print(f"== {run['label']}")
    print(f"power table {run['table_w'] * 1e3:.2f} mW, solver input {run['solver_w'] * 1e3:.2f} mW, "
          f"{run['solver_differ']} instances differ")
    for net, (drop, name, x, y) in run["drop"].items():
        print(f"worst {net} drop {drop * 1e3:.3f} mV at {name} ({x:.1f}, {y:.1f})")
    for net, stacks in run["stacks"].items():
        total = sum(s[0] for s in stacks)
        top = ", ".join(f"{i * 1e6:.1f} uA ({x:.0f}, {y:.0f})" for i, x, y in stacks[:4])
        print(f"{net} rail via stacks: {len(stacks)}, {total * 1e3:.2f} mA, mean {total / len(stacks) * 1e6:.1f} uA, largest {top}")

    by_class = defaultdict(float)
    for c in cells.values():
        by_class[c["class"]] += c["watts"]
    print("power by class mW: " + ", ".join(f"{k} {v * 1e3:.2f}" for k, v in sorted(by_class.items()) if v > 0))

    standard = sorted((c["watts"] for c in cells.values() if c["class"] != "sram"), reverse=True)
    band = sum(c["watts"] for c in window(cells, 2027, CORE_X1, 612, 1050) if c["class"] != "sram")
    print(f"standard cells {sum(standard) * 1e3:.2f} mW, largest 20 {sum(standard[:20]) * 1e3:.2f} mW, "
          f"east band x 2027 to the edge, y 612-1050 {band * 1e3:.2f} mW")

    # Tiles of one strap pitch, centred on the VDD straps
    tiles = defaultdict(float)
    for c in cells.values():
        if c["class"] == "sram":
            continue
        column = round((c["x"] - LAST_VDD_STRAP) / STRAP_PITCH)
        row = int(c["y"] // STRAP_PITCH)
        tiles[(column, row)] += c["watts"]
    top = sorted(tiles.items(), key=lambda kv: -kv[1])[:3]
    print("densest strap tiles (75.6 um square, standard cells): " + ", ".join(
        f"strap x {LAST_VDD_STRAP + k[0] * STRAP_PITCH:.0f} y {k[1] * STRAP_PITCH:.0f}-{(k[1] + 1) * STRAP_PITCH:.0f} {w * 1e3:.3f} mW"
        for k, w in top))

    # The two rows on either side of a rail, out to the neighbouring straps
    for tag, (x, y) in hot_spots.items():
        near = window(cells, x - STRAP_PITCH, x + STRAP_PITCH, y - 3.78, y + 3.78)
        power = defaultdict(float)
        for c in near:
            power[c["class"]] += c["watts"]
        big = sorted((c for c in near if c["watts"] > 20e-6), key=lambda c: -c["watts"])
        names = [n for n, c in cells.items() if c in big]
        print(f"rows beside the rail at {tag} ({x:.0f}, {y:.0f}): {sum(power.values()) * 1e6:.0f} uW, "
              + ", ".join(f"{k} {v * 1e6:.0f}" for k, v in sorted(power.items(), key=lambda kv: -kv[1]) if v > 1e-6)
              + "; over 20 uW: " + ", ".join(f"{n} {cells[n]['watts'] * 1e6:.1f}" for n in names))

    gates = [n for n, c in cells.items() if c["class"] == "clock_gate"]
    if gates:
        near = [n for n in gates if cells[n]["x"] > LAST_VDD_STRAP - STRAP_PITCH and abs(cells[n]["y"] - 771) < 100]
        print(f"clock gates {len(gates)}, {sum(cells[n]['watts'] for n in gates) * 1e3:.3f} mW, {span(cells, gates)}; "
              f"within one strap pitch of the east end and 100 um of y 771: {len(near)}")

    east = [c for c in cells.values() if c["x"] > LAST_VDD_STRAP]
    print(f"east of the last VDD strap: {len(east)} cells, {sum(c['watts'] for c in east) * 1e3:.3f} mW")
    link = [float(row["y"]) for row in run["ports"] if row["port"].startswith("lnk_")]
    print(f"link pins {len(link)}, y {min(link):.0f} to {max(link):.0f}")

    for root in trees:
        if root not in cells:
            continue
        buffers, sinks = tree(run, root)
        strong = [b for b in buffers if cells[b]["master"] == "sg13g2_buf_16"]
        units = Counter(s.split("/")[0] for s in sinks).most_common(3)
        print(f"tree {root}: {len(buffers)} buffers ({len(strong)} buf_16) {sum(cells[b]['watts'] for b in buffers) * 1e3:.2f} mW "
              f"at {span(cells, strong)}; {len(sinks)} sinks at {span(cells, sinks)} {units}")


def main():
    runs = [load(*arg.split(":")) for arg in sys.argv[1:]]
    hot_spots = {}
    for run in runs:
        current, x, y = run["stacks"]["VDD"][0]
        hot_spots[f"{run['label']} largest VDD stack"] = (x, y)
    trees = ["clkbuf_0_clk_f_leaf18824", "clkbuf_0_clk_f_leaf17062"]
    for run in runs:
        report(run, hot_spots, trees)


if __name__ == "__main__":
    main()
