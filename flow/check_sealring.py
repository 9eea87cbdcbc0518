import sys

import klayout.db as db

gds, defname = sys.argv[1], sys.argv[2]
with open(defname) as handle:
    for line in handle:
        words = line.split()
        if words[:1] == ["UNITS"]:
            unit = float(words[3])
        if words[:1] == ["DIEAREA"]:
            die = (float(words[6]) / unit, float(words[7]) / unit)
            break

layout = db.Layout()
layout.read(gds)
rings = [inst for inst in layout.top_cell().each_inst() if "sealring" in layout.cell(inst.cell_index).name]
if len(rings) != 1:
    sys.exit(f"sealring: {len(rings)} seal rings in the top cell, not one")
box = rings[0].bbox().to_dtype(layout.dbu)
if abs(box.left) > 0.01 or abs(box.bottom) > 0.01 or abs(box.right - die[0]) > 0.01 or abs(box.top - die[1]) > 0.01:
    sys.exit(f"sealring: the ring spans {box}, not the die of {die[0]} x {die[1]} um")
print(f"sealring: the ring spans the die of {die[0]} x {die[1]} um")
