import pathlib
import sys

import klayout.db as db

handoff = pathlib.Path(sys.argv[1])
out = pathlib.Path(sys.argv[2])
sizes = []


def read(name):
    layout = db.Layout()
    layout.read(str(handoff / f"{name}.gds"))
    tops = layout.top_cells()
    if [top.name for top in tops] != [name]:
        raise ValueError(f"top cells {[top.name for top in tops]}, not {name} alone")
    return layout, tops[0]


# The top's copies of some kit cells carry a cell boundary box on 235/4,
# which the partition's copies lack. It is no mask layer, so it is left out
# of the comparison below.
BOUNDARY = "235/4"


def geometry(layout, cell):
    merged = {}
    for index in layout.layer_indexes():
        if str(layout.get_info(index)) == BOUNDARY:
            continue
        region = db.Region(cell.shapes(index))
        if not region.is_empty():
            merged[str(layout.get_info(index))] = region.merged()
    placements = sorted(f"{instance.cell.name} {instance.dcplx_trans} {instance.cell_inst.size()}"
                        for instance in cell.each_inst())
    return merged, placements


# partition stream
try:
    channel, channel_top = read("tfb_channel")
    box = channel_top.dbbox()
    sizes.append(f"tfb_channel {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f}")
    print(f"PASS tfb_channel.gds: top cell tfb_channel, {box.width():.3f} by {box.height():.3f} um at "
          f"({box.left:.3f}, {box.bottom:.3f}), {channel.cells()} cells, {len(channel.layer_indexes())} layers")
except Exception as error:
    channel = None
    print(f"FAIL tfb_channel.gds: {error}")

# chip stream and the partitions inside it
try:
    chip, chip_top = read("tfb_chip")
    box = chip_top.dbbox()
    sizes.append(f"tfb_chip {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f}")
    summary = (f"top cell tfb_chip, {box.width():.3f} by {box.height():.3f} um at ({box.left:.3f}, {box.bottom:.3f}), "
               f"{chip.cells()} cells, {len(chip.layer_indexes())} layers")
    problems = []
    placed = 0
    if chip.has_cell("tfb_channel"):
        placed = sum(instance.cell_inst.size() for instance in chip_top.each_inst()
                     if instance.cell.name == "tfb_channel")
    if placed != 4:
        problems.append(f"{placed} instances of tfb_channel, not 4")

    # Library cells in the chip stream may carry some shapes twice, where the
    # partition's and the top's copies of a cell were merged, so merged
    # geometry is compared cell by cell rather than shape counts.
    if channel is not None and placed:
        inner = chip.cell("tfb_channel")
        names = [channel.cell(index).name
                 for index in [channel.cell("tfb_channel").cell_index()]
                 + list(channel.cell("tfb_channel").called_cells())]
        inner_names = {chip.cell(index).name for index in [inner.cell_index()] + list(inner.called_cells())}
        differ = sorted(inner_names.symmetric_difference(names))
        for name in names:
            if name not in inner_names:
                continue
            ours, our_placements = geometry(channel, channel.cell(name))
            theirs, their_placements = geometry(chip, chip.cell(name))
            if our_placements != their_placements:
                differ.append(f"{name} instances")
            for layer in sorted(set(ours) | set(theirs)):
                if layer not in ours or layer not in theirs or not (ours[layer] ^ theirs[layer]).is_empty():
                    differ.append(f"{name} {layer}")
        if differ:
            problems.append(f"tfb_channel inside the chip differs from tfb_channel.gds: {', '.join(differ[:5])}"
                            + (f" and {len(differ) - 5} more" if len(differ) > 5 else ""))
        else:
            summary += (f", 4 instances of tfb_channel with the geometry and instances of tfb_channel.gds "
                        f"in all {len(names)} cells (all layers but {BOUNDARY})")
    elif channel is None:
        problems.append("tfb_channel inside the chip not compared, tfb_channel.gds unread")
    print(("FAIL" if problems else "PASS") + f" tfb_chip.gds: {summary}"
          + (f"; {'; '.join(problems)}" if problems else ""))
except Exception as error:
    print(f"FAIL tfb_chip.gds: {error}")

(out / "gds_sizes.txt").write_text("".join(line + "\n" for line in sizes))
