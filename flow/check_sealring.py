import sys

import klayout.db as db

gds, defname = sys.argv[1], sys.argv[2]
with open(defname) as handle:
    for line in handle:
        words = line.split()
        if words[:1] == ["UNITS"]:
            unit = float(words[3])
        if words[:1] == ["DIEAREA"]:
            die = db.DBox(*(float(words[index]) / unit for index in (2, 3, 6, 7)))
            break

layout = db.Layout()
layout.read(gds)
top = layout.top_cell()
die_box = die.to_itype(layout.dbu)


def own_shapes(number, datatype, window=None):
    index = layout.find_layer(number, datatype)
    if index is None:
        return db.Region()
    if window is None:
        return db.Region(top.shapes(index))
    region = db.Region()
    for box in window:
        iterator = top.begin_shapes_rec_overlapping(index, box)
        iterator.max_depth = 0
        region.insert(iterator)
    return region


# the ring's boundary is the die
boundary = own_shapes(39, 4).bbox()
if boundary != die_box:
    sys.exit(f"sealring: the ring's boundary on 39/4 is {boundary.to_dtype(layout.dbu)}, not the die {die}")

# one closed ring on the edge seal and on every metal, within 60 um of the
# die's edges; only the top cell's own shapes near the edges are read, since
# the top cell holds the chip's wires and fill too
reach = int(round(60.0 / layout.dbu))
inner = die_box.enlarged(-reach, -reach)
edges = [db.Box(die_box.left, die_box.bottom, die_box.right, inner.bottom),
         db.Box(die_box.left, inner.top, die_box.right, die_box.top),
         db.Box(die_box.left, die_box.bottom, inner.left, die_box.top),
         db.Box(inner.right, die_box.bottom, die_box.right, die_box.top)]
layers = {"EdgeSeal": (39, 0), "Metal1": (8, 0), "Metal2": (10, 0), "Metal3": (30, 0), "Metal4": (50, 0),
          "Metal5": (67, 0), "TopMetal1": (126, 0), "TopMetal2": (134, 0)}
for name, (number, datatype) in layers.items():
    rings = [polygon for polygon in own_shapes(number, datatype, edges).merged().each()
             if polygon.holes() > 0 and polygon.bbox().inside(die_box) and inner.inside(polygon.bbox())]
    if len(rings) != 1:
        sys.exit(f"sealring: {len(rings)} closed rings on {name} ({number}/{datatype}) around the die, not one")
print(f"sealring: one ring on each of {', '.join(layers)}, within the die of {die.width():g} x {die.height():g} um")
