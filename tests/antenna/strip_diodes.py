"""A copy of a GDS file with every antenna diode taken out of its top cell.

Usage: python3 tests/antenna/strip_diodes.py IN.gds TOPCELL OUT.gds

Deletes the top cell's instances of sg13g2_antennanp, the diodes that the
flow places beside the SRAMs' pins and the gates they drive and those of
OpenROAD's antenna repair, and keeps every wire. It prints how many it
took out; none is an error.
"""
import sys

import klayout.db as kdb

source, top_name, target = sys.argv[1:4]
layout = kdb.Layout()
layout.read(source)
top = layout.cell(top_name)
diode = layout.cell("sg13g2_antennanp")
if top is None or diode is None:
    sys.exit(f"strip_diodes: no cell {top_name if top is None else 'sg13g2_antennanp'} in {source}")
doomed = [inst for inst in top.each_inst() if inst.cell_index == diode.cell_index()]
for inst in doomed:
    inst.delete()
if not doomed:
    sys.exit(f"strip_diodes: no diode in {top_name}")
layout.write(target)
print(f"negative: {len(doomed)} antenna diodes taken out of {top_name}")
