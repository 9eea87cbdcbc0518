import json
import os
import subprocess
import sys
import time

import klayout.db as db

started = time.time()


def log(message):
    print(f"fill: {time.time() - started:5.0f} s  {message}", flush=True)


def fail(message):
    print(f"fill: {message}", file=sys.stderr, flush=True)
    sys.exit(1)


def setting(name):
    if name not in globals():
        fail(f"missing -rd {name}=...")
    return globals()[name]


# settings
source = setting("input")
target = setting("output")
work = setting("work")
design = setting("design")
kit_klayout = setting("kit_klayout")
fill_rules = setting("fill_json")
threads = int(setting("threads"))
os.makedirs(work, exist_ok=True)

# layout and its die
layout = db.Layout()
layout.read(source)
tops = layout.top_cells()
if len(tops) != 1 or tops[0].name != design:
    fail(f"{source} must have exactly one top cell, {design}, and has {[cell.name for cell in tops]}")
top = tops[0]
dbu = layout.dbu
store = db.DeepShapeStore()
store.threads = threads


def um(value):
    return int(round(value / dbu))


def own_shapes(number, datatype):
    index = layout.find_layer(number, datatype)
    if index is None:
        return db.Region()
    return db.Region(top.shapes(index))


def all_shapes(number, datatypes, skip=None, deep=False):
    region = db.Region()
    for datatype in datatypes:
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        iterator = top.begin_shapes_rec(index)
        if skip:
            iterator.unselect_cells(skip)
        if deep:
            region += db.Region(iterator, store)
        else:
            region.insert(iterator)
    return region


# the stream writes DIEAREA to 189/4
die = own_shapes(189, 4)
if die.is_empty():
    fail(f"{design} has no die outline on 189/4")
die_box = die.bbox()
if not all_shapes(39, [0]).is_empty():
    fail(f"{design} already holds a seal ring (39/0)")

# seal ring from the kit's script
# the script hands its width to the ring's y axis and its height to x, so
# the die height goes in as the width
seal_file = os.path.join(work, "sealring.gds")
seal_log = os.path.join(work, "sealring.log")
if os.path.exists(seal_file):
    os.remove(seal_file)
command = [
    "klayout", "-n", "sg13g2", "-zz",
    "-r", os.path.join(kit_klayout, "tech", "scripts", "sealring.py"),
    "-rd", f"width={die_box.height() * dbu}",
    "-rd", f"height={die_box.width() * dbu}",
    "-rd", f"offset_x={die_box.left * dbu}",
    "-rd", f"offset_y={die_box.bottom * dbu}",
    "-rd", f"output={seal_file}",
]
environment = dict(os.environ, PDK="ihp-sg13g2", KLAYOUT_PATH=kit_klayout)
with open(seal_log, "w") as stream:
    result = subprocess.run(command, env=environment, stdout=stream, stderr=subprocess.STDOUT)
if result.returncode != 0 or not os.path.exists(seal_file):
    fail(f"the kit's sealring.py failed (exit {result.returncode}), see {seal_log}")

# ring shapes go flat into the top cell
seal = db.Layout()
seal.read(seal_file)
if seal.dbu != dbu or len(seal.top_cells()) != 1:
    fail(f"{seal_file} has another database unit or more than one top cell")
seal_top = seal.top_cell()
seal_top.flatten(True)
boundary_index = seal.find_layer(39, 4)
boundary = db.Region(seal_top.shapes(boundary_index)).bbox() if boundary_index is not None else db.Box()
if boundary != die_box:
    fail(f"seal ring boundary {boundary} does not match the die {die_box}")
for index in seal.layer_indexes():
    top.shapes(layout.layer(seal.get_info(index))).insert(seal_top.shapes(index))
log(f"seal ring {die_box.width() * dbu:.3f} x {die_box.height() * dbu:.3f} um")

# fill stays 5 um inside the ring, which covers Seal.b and the top metals'
# 4.9 um to other metal
inside = own_shapes(39, 0).merged().holes().sized(-um(5.0))
if inside.is_empty():
    fail("the seal ring encloses no area")

# memories are dense already, so their metal layers are blocked whole and
# their own shapes are never read
prefix = "RM_IHPSG13_"
macros = prefix + "*"
memories = []
for cell in layout.each_cell():
    parents = [layout.cell(index).name for index in cell.each_parent_cell()]
    if cell.name.startswith(prefix) and not any(name.startswith(prefix) for name in parents):
        memories.append(cell.cell_index())
macro_boxes = {}
iterator = db.RecursiveInstanceIterator(layout, top)
iterator.targets = memories
for item in iterator.each():
    cell = item.inst_cell()
    transform = item.trans() * item.inst_trans()
    for index in layout.layer_indexes():
        box = cell.bbox(index)
        if not box.empty():
            number = layout.get_info(index).layer
            macro_boxes.setdefault(number, db.Region()).insert(box.transformed(transform))

# device layers stay off every cell, so their keep-out is the cells' boxes
cells = db.Region()
for instance in top.each_inst():
    cells.insert(instance.bbox())
for number, datatype in [(1, 0), (1, 20), (5, 0), (6, 0), (7, 0), (7, 21), (14, 0), (26, 0), (28, 0),
                         (31, 0), (32, 0), (44, 0), (46, 21)]:
    cells += own_shapes(number, datatype)
cells.merge()

# the first size of each pass lies on one grid from the die corner, and the
# smaller ones take an origin of their own in each leftover polygon. The fill
# tool therefore works in a layout whose unit is the kit's 5 nm grid.
grid = 0.005
coarse = db.Layout()
coarse.dbu = grid
to_coarse = db.ICplxTrans(dbu / grid)
to_fine = db.ICplxTrans(grid / dbu)


def steps(value):
    return int(round(value / grid))


def place(region, tiles, half):
    region = region.sized(-um(grid)).transformed(to_coarse)
    scratch = coarse.create_cell("fill")
    for index, (shapes, width, height, step) in enumerate(tiles):
        tile = coarse.create_cell(f"fill_{index}")
        for (number, datatype), (left, bottom, right, top_edge) in shapes:
            tile.shapes(coarse.layer(number, datatype)).insert(
                db.Box(steps(half + left), steps(half + bottom), steps(half + right), steps(half + top_edge)))
        box = db.Box(0, 0, steps(width + 2 * half), steps(height + 2 * half))

        # slivers too narrow for this size are kept back for the next one,
        # since the fill tool is slow on a polygon with many holes
        opening = min(box.width(), box.height()) // 2 - 1
        wide = region.sized(-opening).sized(opening) & region
        step_x, step_y = step if step else (width + 2 * half, height + 2 * half)
        origin = to_coarse * die_box.p1 if index == 0 else None
        parts = db.Region()
        untouched = db.Region()
        scratch.fill_region(wide, tile.cell_index(), box, db.Vector(steps(step_x), 0),
                            db.Vector(0, steps(step_y)), origin, parts, db.Vector(0, 0), untouched)
        region = parts + untouched + (region - wide)
    scratch.flatten(True)
    fills = {}
    for index in coarse.layer_indexes():
        shapes = scratch.shapes(index)
        if shapes.size():
            info = coarse.get_info(index)
            fill = db.Region(shapes).transformed(to_fine)
            fills[(info.layer, info.datatype)] = fill
            top.shapes(layout.layer(info.layer, info.datatype)).insert(fill)
    coarse.delete_cell(scratch.cell_index())
    return fills


# fill log
def report(name, fills):
    for (number, datatype), fill in sorted(fills.items()):
        area = fill.area() * dbu * dbu
        log(f"{name} {number}/{datatype}: {fill.count()} shapes, {area / 1e6:.4f} mm2, "
            f"{100 * area / (die_box.area() * dbu * dbu):.2f}% of the die")


# activ and poly fill, with poly across each activ square and the 0.2 um end
# cap of GFil.j. The large squares go in pairs whose poly bars sit at
# different heights, so the squares stand 0.6 um apart while the bars keep
# 0.8 um.
activ = (1, 22)
poly = (5, 22)
front_tiles = [
    ([(activ, (0.2, 0.0, 5.0, 4.8)), (poly, (0.0, 0.4, 5.2, 1.8)),
      (activ, (5.6, 0.0, 10.4, 4.8)), (poly, (5.4, 3.0, 10.6, 4.4))], 10.6, 4.8, (10.8, 5.4)),
    ([(activ, (0.2, 0.0, 2.2, 2.4)), (poly, (0.0, 0.5, 2.4, 1.9))], 2.4, 2.4, None),
    ([(activ, (0.2, 0.0, 1.2, 1.1)), (poly, (0.0, 0.2, 1.4, 0.9))], 1.4, 1.1, None),
]
front_half = 0.4
front_keepout = 1.5
region = inside - cells.sized(um(front_keepout - front_half))
region -= all_shapes(1, [23]) + all_shapes(5, [23])
report("Activ and GatPoly", place(region, front_tiles, front_half))

# metal fill takes the platform's sizes and spacings first. With those alone
# the partitions' routed bands stay near 14% on Metal2, below the kit's 25%
# window minimum, so a second pass fills the gaps at 0.5 um from other metal
# and 0.6 um from other fill (the kit allows 0.42).
with open(fill_rules) as stream:
    rules = json.load(stream)["layers"]
transistors = all_shapes(26, [0])
no_metal = all_shapes(160, [0])

# no fill under the bond pads, as in the kit's fill rules for Magic
pads = all_shapes(41, [0])
for name, rule in rules.items():
    number = rule["layer"]
    shape = rule["non-opc"]
    key = (number, shape["datatype"])
    keepout = shape["space_to_non_fill"]
    sizes = list(zip(shape["width"], shape["height"]))
    if name.startswith("TopMetal"):
        passes = [(sizes + [(5.0, 5.0)], shape["space_to_fill"] / 2, keepout)]
    else:
        small = [(1.0, 2.0), (2.0, 1.0)]
        if sizes[0][0] > sizes[0][1]:
            small.reverse()
        passes = [(sizes, shape["space_to_fill"] / 2, keepout), (sizes + small + [(1.0, 1.0)], 0.3, 0.5)]

    metal = all_shapes(number, [0, 2, 4, 22, 24], macros if number in macro_boxes else None, True)
    memory = macro_boxes.get(number, db.Region())
    blocked = transistors.sized(um(keepout)) + pads.sized(um(keepout)) + all_shapes(number, [23]) + no_metal
    placed = db.Region()
    for sizes, half, space in passes:
        tiles = [([(key, (0.0, 0.0, width, height))], width, height, None) for width, height in sizes]
        region = inside - metal.sized(um(space - half)) - memory.sized(um(space - half))
        region -= blocked + placed.sized(um(half))
        placed += place(region, tiles, half).get(key, db.Region())
    report(name, {key: placed})

# output, renamed into place only once written
if os.path.exists(target):
    os.remove(target)
partial = target + ".part"
options = db.SaveLayoutOptions()
options.format = "GDS2"
layout.write(partial, options)
os.replace(partial, target)
log(f"wrote {target}")
