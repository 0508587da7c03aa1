#!/usr/bin/env python3
"""Compare two Liberty views of the block table by table.

Usage: liberty_compare.py OLD.lib NEW.lib [THRESHOLD_NS]

Pairs every values() table of the two files in order, keyed by pin, related
pin, timing type and table kind, and prints the pins whose tables moved by
more than THRESHOLD_NS (default 0.005), with each one's largest change, and
the largest change of every other table. Files whose tables do not pair up
(a pin or arc added or removed) fail.
"""

import re
import sys


def tables(path):
    found = []
    pin = related = kind = table = None
    for line in open(path):
        match = re.match(r'\s*pin\("?([^")]+)"?\)', line)
        if match:
            pin = match.group(1)
        match = re.search(r'related_pin\s*:\s*"?([^";]+)', line)
        if match:
            related = match.group(1)
        match = re.search(r'timing_type\s*:\s*(\w+)', line)
        if match:
            kind = match.group(1)
        match = re.match(r'\s*(\w+)\s*\(', line)
        if match and match.group(1) in ("cell_rise", "cell_fall", "rise_transition", "fall_transition",
                                        "rise_constraint", "fall_constraint"):
            table = match.group(1)
        match = re.search(r'values\("([^"]+)"', line)
        if match:
            found.append(((pin, related, kind, table), [float(value) for value in match.group(1).split(",")]))
    return found


def main():
    if len(sys.argv) not in (3, 4):
        print(__doc__)
        sys.exit(2)
    threshold = float(sys.argv[3]) if len(sys.argv) == 4 else 0.005
    old = tables(sys.argv[1])
    new = tables(sys.argv[2])
    if not old or [key for key, _ in old] != [key for key, _ in new]:
        print(f"FAIL: the tables do not pair up ({len(old)} against {len(new)})")
        sys.exit(1)
    moved = {}
    other = 0.0
    for (key, old_values), (_, new_values) in zip(old, new):
        change = max(abs(a - b) for a, b in zip(old_values, new_values))
        if change > threshold:
            moved[key] = max(moved.get(key, 0.0), change)
        else:
            other = max(other, change)
    pins = {}
    for (pin, related, kind, table), change in moved.items():
        if change > pins.get(pin, (0.0, ""))[0]:
            pins[pin] = change, f"{kind} {table} to {related}"
    print(f"{len(old)} tables, {len(moved)} moved by more than {threshold} ns, on {len(pins)} pins; "
          f"every other table by at most {other:.4f} ns")
    for pin, (change, arc) in sorted(pins.items(), key=lambda item: -item[1][0]):
        print(f"  {pin:20s} {change:.4f} ns  ({arc})")


main()
