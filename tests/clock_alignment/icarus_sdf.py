"""Copies of a routed netlist and its SDF that Icarus annotates in full within minutes."""

import argparse
import collections
import os
import re
import sys

ESCAPED = re.compile(r"\\\S+")
UNESCAPED_DIVIDER = re.compile(r"(?<!\\)/")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")
IOPATH = re.compile(r"\(IOPATH (\((?:posedge|negedge) \S+\)|\S+) (\S+?)(?:\[(\d+)\])? ((?:\([^()]*\) ?)+)\)")
INTERCONNECT = re.compile(r"\(INTERCONNECT (\S+) (\S+) ((?:\([^()]*\) ?)+)\)")
TRIPLE = re.compile(r"\(([^()]*)\)")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def split_pin(path):
    """Instance, pin and bit of an SDF port path; the instance is None for a top-level port."""
    bit = None
    match = re.match(r"(.*)\[(\d+)\]$", path)
    if match and not path.endswith("\\]"):
        path, bit = match.group(1), int(match.group(2))
    parts = UNESCAPED_DIVIDER.split(path)
    if len(parts) == 1:
        return None, unescape(path), bit
    return unescape("/".join(parts[:-1])), parts[-1], bit


def parse_triples(text):
    """Delay values of one arc, each a (min, max) pair or None where the SDF leaves it empty."""
    values = []
    for triple in TRIPLE.findall(text):
        numbers = [float(field) for field in triple.split(":") if field.strip()]
        values.append((min(numbers), max(numbers)) if numbers else None)
    return values


def merge(old, new):
    """Earliest of the early and latest of the late delays of two arcs between the same pins."""
    merged = []
    for index in range(max(len(old), len(new))):
        first = old[index] if index < len(old) else None
        second = new[index] if index < len(new) else None
        if first is None or second is None:
            merged.append(first or second)
        else:
            merged.append((min(first[0], second[0]), max(first[1], second[1])))
    return merged


def sdf_values(values):
    return " ".join("()" if value is None else f"({value[0]:.4f}::{value[1]:.4f})" for value in values)


def verilog_name(name):
    """Icarus takes a dot in an escaped name as a scope separator."""
    return "\\" + name.replace(".", "~") + " "


def read_sdf(path):
    """Header, delay arcs by instance and wire delays by load pin of an SDF file."""
    text = open(path).read().rstrip()
    if not text.endswith(")"):
        sys.exit(f"{path} is not a complete SDF")
    cells = re.split(r"(?m)^(?= \(CELL$)", text[:-1])
    header = cells.pop(0)
    arcs = {}
    types = {}
    wires = {}
    conditional = 0
    bus_bits = 0
    for cell in cells:
        instance = unescape(re.search(r"\(INSTANCE ?(.*?)\)", cell).group(1))
        if not instance:
            found = INTERCONNECT.findall(cell)
            if len(found) != cell.count("(INTERCONNECT"):
                sys.exit(f"{path}: {cell.count('(INTERCONNECT') - len(found)} wire delays not understood")
            for source, load, delays in found:
                key = split_pin(load)
                values = parse_triples(delays)
                wires[key] = merge(wires[key], values) if key in wires else values
            continue
        types[instance] = re.search(r'\(CELLTYPE "(\S+)"\)', cell).group(1)
        delay = cell.split("(TIMINGCHECK")[0]
        conditional += delay.count("(COND")
        paths = arcs.setdefault(instance, {})
        found = IOPATH.findall(delay)
        if len(found) != delay.count("(IOPATH"):
            sys.exit(f"{path}: delay arcs of {instance} not understood")
        for source, target, bit, delays in found:
            key = (source, target)
            bus_bits += bit != ""
            values = parse_triples(delays)
            paths[key] = merge(paths[key], values) if key in paths else values
    return header, types, arcs, wires, conditional, bus_bits


def read_netlist(path):
    """Lines of a flat netlist, with the first and last line and the cell type of each instance."""
    lines = open(path).readlines()
    nets = set()
    instances = {}
    start = None
    for number, line in enumerate(lines):
        stripped = line.strip()
        if start is None:
            match = re.match(r"(?:wire|input|output|inout)\s+(?:\[[^]]*\]\s*)?(\\\S+|\w+)\s*;", stripped)
            if match:
                nets.add(match.group(1).lstrip("\\"))
                continue
            match = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\(", stripped)
            if match and match.group(1) not in ("module", "wire", "input", "output", "inout", "assign"):
                start = number
                cell = match.group(1)
                name = match.group(2).lstrip("\\")
        if start is not None and stripped.endswith(");"):
            instances[name] = (start, number, cell)
            start = None
    return lines, nets, instances


def split_connections(text):
    """Cell type, instance and the ordered (pin, expression tokens) of one instance statement."""
    tokens = TOKEN.findall(text)
    cell, instance = tokens[0], tokens[1]
    connections = []
    position = 3
    while tokens[position] == ".":
        pin = tokens[position + 1]
        depth = 0
        expression = []
        position += 3
        while depth > 0 or tokens[position] != ")":
            depth += {"(": 1, "{": 1, ")": -1, "}": -1}.get(tokens[position], 0)
            expression.append(tokens[position])
            position += 1
        connections.append((pin, expression))
        position += 1
        if tokens[position] == ",":
            position += 1
    return cell, instance, connections


def joined(tokens):
    """Tokens as Verilog text; an escaped name ends at a space."""
    return "".join(token + " " for token in tokens)


def bits_of(expression):
    """Bits of a connection, most significant first: the elements of a concatenation, or one bit."""
    if not expression or expression[0] != "{":
        return [joined(expression)]
    bits = []
    current = []
    for token in expression[1:-1]:
        if token == ",":
            bits.append(joined(current))
            current = []
        else:
            current.append(token)
    bits.append(joined(current))
    return bits


def delay_control(values):
    """Rise and fall delay of a wire for Icarus, early:typical:late with the late value as typical."""
    present = [value for value in values[:2] if value is not None]
    if not present:
        return None
    rise = values[0] or present[0]
    fall = values[1] if len(values) > 1 and values[1] is not None else rise
    return f"#({rise[0]:.4f}:{rise[1]:.4f}:{rise[1]:.4f}, {fall[0]:.4f}:{fall[1]:.4f}:{fall[1]:.4f})"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("sdf")
    parser.add_argument("clock_pins", help="clock pin table of routed_clock_pins.tcl")
    parser.add_argument("netlist_out")
    parser.add_argument("cell_sdf_dir", help="folder for one SDF file a cell")
    parser.add_argument("annotation_out", help="bench include with one $sdf_annotate call a cell")
    parser.add_argument("--late-ns", type=float, default=0.0,
                        help="delay added to the cell that clocks the first clk_h register of the table")
    args = parser.parse_args()

    header, types, arcs, wires, conditional, bus_bits = read_sdf(args.sdf)
    lines, nets, instances = read_netlist(args.netlist)
    missing = set(types) - set(instances)
    if missing:
        sys.exit(f"{len(missing)} SDF cells are not in {args.netlist}, for example {sorted(missing)[0]}")
    probed = set(line.split()[4] for line in open(args.clock_pins))

    # Negative run: every delay arc of the cell that drives the first clk_h
    # register clock pin of the table made late
    late_driver = None
    if args.late_ns:
        late_sink = None
        for line in open(args.clock_pins):
            fields = line.split()
            if fields[:3] == ["clk_h", "leaf", "rise"]:
                late_sink = (fields[4], fields[5], None)
                break
        sdf_text = open(args.sdf).read()
        for source, load, delays in INTERCONNECT.findall(sdf_text):
            if split_pin(load) == late_sink:
                late_driver = split_pin(source)[0]
        if late_driver not in arcs:
            sys.exit("no clk_h register clock wire to make late")
        arcs[late_driver] = {key: [None if value is None else (value[0] + args.late_ns, value[1] + args.late_ns)
                                   for value in values] for key, values in arcs[late_driver].items()}
        print(f"negative: clock cell {late_driver} made {args.late_ns:.3f} ns late, it clocks {late_sink[0]}/"
              f"{late_sink[1]}")

    # Wire delays: each load pin with a delay gets a wire of its own, driven
    # from its net through a delayed assignment. Icarus would find both ends
    # of an SDF INTERCONNECT by a search through the whole flat netlist,
    # which takes hours for all of them. Wires into top-level output ports
    # are left out, because the port is the net's name, and so are wires into
    # the antenna diodes, which the netlist leaves out as physical-only cells.
    wires_by_instance = collections.defaultdict(dict)
    port_wires = 0
    physical_wires = 0
    for (instance, pin, bit), values in wires.items():
        if instance is None:
            port_wires += 1
            continue
        if instance not in instances:
            if instance in arcs:
                sys.exit(f"a wire ends at {instance}/{pin}, which is not in {args.netlist}")
            physical_wires += 1
            continue
        wires_by_instance[instance][(pin, bit)] = values

    # Netlist: each instance renamed apart from a net of its name, and its
    # loads with a wire delay connected to their own wires
    renamed = {}
    declarations = []
    assignments = []
    added = 0
    for instance, (first, last, _) in instances.items():
        name = instance
        if instance in nets:
            name = f"{instance}_cell"
            renamed[instance] = name
        if instance not in wires_by_instance and name == instance:
            continue
        cell, _, connections = split_connections("".join(lines[first:last + 1]))
        delayed = wires_by_instance.get(instance, {})
        parts = []
        for pin, expression in connections:
            bits = bits_of(expression)
            pin_delays = {bit: values for (wire_pin, bit), values in delayed.items() if wire_pin == pin}
            if not pin_delays:
                parts.append(f".{pin}({joined(expression)})")
                continue
            wire = f"sdf_wire_{added}"
            added += 1
            width = len(bits)
            declarations.append(f" wire [{width - 1}:0] {wire};\n" if width > 1 else f" wire {wire};\n")
            for position, source in enumerate(bits):
                bit = width - 1 - position if width > 1 else None
                control = delay_control(pin_delays[bit]) if bit in pin_delays else None
                target = f"{wire}[{bit}]" if width > 1 else wire
                assignments.append(f" assign {control + ' ' if control else ''}{target} = {source};\n")
            parts.append(f".{pin}({wire})")
        text = f" {cell} {verilog_name(name)} (" + ",\n    ".join(parts) + ");\n"
        lines[first:last + 1] = [text] + [""] * (last - first)
    if probed & set(renamed):
        sys.exit(f"a probed register has the name of a net: {sorted(probed & set(renamed))[0]}")
    end = max(number for number, line in enumerate(lines) if line.strip() == "endmodule")
    lines[end:end] = assignments
    first_instance = min(first for first, _, _ in instances.values())
    lines[first_instance:first_instance] = declarations
    with open(args.netlist_out, "w") as target:
        for line in lines:
            target.write(ESCAPED.sub(lambda m: m.group(0).replace(".", "~"), line))

    # One SDF file a cell, annotated with the cell's own scope, so that Icarus
    # never searches the flat netlist for it. Conditional arcs between the
    # same pins are merged with the plain one, earliest early and latest late
    # delay, because Icarus does not read COND. Icarus has one path for an
    # SRAM's whole output bus, so the bits of a bus are merged the same way.
    # Icarus does not read timing checks, so they are not copied.
    os.makedirs(args.cell_sdf_dir, exist_ok=True)
    header = re.sub(r"\(DESIGN \"[^\"]*\"\)", "(DESIGN \"cell\")", header)
    with open(args.annotation_out, "w") as calls:
        calls.write("// Generated by icarus_sdf.py from the SDF of the routed database, one call a cell\n")
        calls.write("initial begin\n")
        for number, (instance, paths) in enumerate(sorted(arcs.items())):
            body = "".join(f"    (IOPATH {source} {target} {sdf_values(values)})\n"
                           for (source, target), values in paths.items())
            path = os.path.join(os.path.abspath(args.cell_sdf_dir), f"{number}.sdf")
            with open(path, "w") as cell_file:
                cell_file.write(f"{header} (CELL\n  (CELLTYPE \"{types[instance]}\")\n  (INSTANCE)\n"
                                f"  (DELAY\n   (ABSOLUTE\n{body}   )\n  )\n )\n)\n")
            calls.write(f"  $sdf_annotate(\"{path}\", dut.{verilog_name(renamed.get(instance, instance))});\n")
        calls.write("end\n")

    unannotated = collections.Counter(cell for instance, (_, _, cell) in instances.items() if instance not in arcs)
    print(f"SDF for Icarus: {len(arcs)} of {len(instances)} cells with delay arcs, {conditional} conditional arcs "
          f"merged with their plain arcs, {bus_bits} bus bit arcs merged into their bus")
    print(f"wire delays: {len(wires) - port_wires - physical_wires} load pins on wires of their own, {port_wires} "
          f"top-level output ports and {physical_wires} cells missing from the netlist without; {len(renamed)} cells "
          f"renamed apart from their nets")
    print("cells without delay arcs: " + (", ".join(f"{count} {name}" for name, count in unannotated.most_common())
                                          or "none"))


if __name__ == "__main__":
    main()
