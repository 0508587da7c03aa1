"""Copies of a routed netlist and its SDF that Icarus can annotate in minutes."""

import argparse
import re
import sys

INSTANCE = re.compile(r"^(\s*\w+\s+)(\\\S+ |\w+)(\s+\()")
DECLARATION = re.compile(r"^\s*(?:wire|input|output|inout)\s+(?:\[[^]]*\]\s*)?(\\\S+|\w+)\s*;")
ESCAPED = re.compile(r"\\\S+")
UNESCAPED_DIVIDER = re.compile(r"(?<!\\)/")
TRIPLE = re.compile(r"\(([-\d.]+)::([-\d.]+)\)")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def escape(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def split_pin(path):
    """Instance and pin of an SDF port path; the instance is None for a top-level port."""
    parts = UNESCAPED_DIVIDER.split(path)
    if len(parts) == 1:
        return None, path
    return unescape("/".join(parts[:-1])), parts[-1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("sdf")
    parser.add_argument("clock_pins", help="clock pin table of routed_clock_pins.tcl")
    parser.add_argument("clock_network", help="clock network pins, INSTANCE/PIN a line")
    parser.add_argument("netlist_out")
    parser.add_argument("sdf_out")
    parser.add_argument("--late-ns", type=float, default=0.0,
                        help="delay added to the cell that clocks the first clk_h register of the table")
    args = parser.parse_args()

    # Netlist: Icarus takes a dot in an escaped name as a scope separator,
    # and refuses a cell that has the name of a net
    lines = open(args.netlist).readlines()
    nets = set()
    for line in lines:
        match = DECLARATION.match(line)
        if match:
            nets.add(match.group(1).lstrip("\\"))
    instances = set()
    renamed = {}
    with open(args.netlist_out, "w") as target:
        for line in lines:
            match = INSTANCE.match(line)
            if match:
                name = match.group(2).strip().lstrip("\\")
                instances.add(name)
                if name in nets:
                    renamed[name] = f"{name}_cell"
                    line = f"{match.group(1)}\\{renamed[name]} {match.group(3)}{line[match.end():]}"
            target.write(ESCAPED.sub(lambda m: m.group(0).replace(".", "~"), line))
    probed = set(line.split()[4] for line in open(args.clock_pins))
    if probed & set(renamed):
        sys.exit(f"a probed register has the name of a net: {sorted(probed & set(renamed))[0]}")

    network_pins = set(line.strip() for line in open(args.clock_network) if line.strip())
    network_cells = set(pin.rsplit("/", 1)[0] for pin in network_pins)
    missing = network_cells - instances
    if missing:
        sys.exit(f"{len(missing)} clock network cells are not in {args.netlist}, for example {sorted(missing)[0]}")

    text = open(args.sdf).read().rstrip()
    if not text.endswith(")"):
        sys.exit(f"{args.sdf} is not a complete SDF")
    cells = re.split(r"(?m)^(?= \(CELL$)", text[:-1])
    header = cells.pop(0)
    late_sink = None
    late_driver = None
    if args.late_ns:
        for line in open(args.clock_pins):
            fields = line.split()
            if fields[:3] == ["clk_h", "leaf", "rise"]:
                late_sink = f"{fields[4]}/{fields[5]}"
                break

    # Icarus finds every SDF instance by a search through the whole flat
    # netlist, which takes over half an hour for all of it. The copy keeps the
    # cells and wires of the clock networks and every register. Icarus cannot
    # parse a delay arc to a bus bit, so the SRAM macros keep only the wires
    # to their clock pins.
    kept = []
    wires = 0
    macros = 0
    for cell in cells:
        instance = unescape(re.search(r"\(INSTANCE ?(.*?)\)", cell).group(1))
        if instance:
            if instance not in network_cells:
                continue
            if re.search(r"\(IOPATH [^()]*\[", cell):
                macros += 1
                continue
            if instance in renamed:
                cell = re.sub(r"\(INSTANCE .*?\)", lambda m: f"(INSTANCE {escape(renamed[instance])})", cell, 1)
        else:
            lines = []
            for line in cell.splitlines(keepends=True):
                fields = line.split()
                if fields and fields[0] == "(INTERCONNECT":
                    load = unescape(fields[2])
                    if load not in network_pins:
                        continue
                    if load == late_sink:
                        late_driver = split_pin(fields[1])[0]
                    wires += 1
                    for field in fields[1:3]:
                        owner, pin = split_pin(field)
                        if owner in renamed:
                            line = line.replace(f" {field} ", f" {escape(renamed[owner])}/{pin} ", 1)
                lines.append(line)
            if wires == 0:
                continue
            cell = "".join(lines)
        kept.append(cell)
    if args.late_ns and late_driver is None:
        sys.exit("no clk_h register clock wire to make late")

    # Negative run: every delay arc of the driving cell made late
    late_instance = renamed.get(late_driver, late_driver)
    for position, cell in enumerate(kept):
        instance = unescape(re.search(r"\(INSTANCE ?(.*?)\)", cell).group(1))
        if late_driver is not None and instance == late_instance:
            kept[position] = re.sub(r"\(IOPATH .*", lambda m: TRIPLE.sub(
                lambda t: f"({float(t.group(1)) + args.late_ns:.4f}::{float(t.group(2)) + args.late_ns:.4f})",
                m.group(0)), cell)
            print(f"negative: clock cell {late_driver} made {args.late_ns:.3f} ns late, it clocks {late_sink}")
        kept[position] = kept[position].replace("\\.", "\\~")

    with open(args.sdf_out, "w") as target:
        target.write(header + "".join(kept) + ")\n")
    print(f"SDF for Icarus: {len(kept) - 1} of {len(cells) - 1} cells and {wires} clock network wires, "
          f"{macros} macros without delay arcs, {len(renamed)} cells renamed apart from their nets")


if __name__ == "__main__":
    main()
