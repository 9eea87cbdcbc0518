import collections
import csv
import math
import pathlib
import re
import sys

handoff = pathlib.Path(sys.argv[1])
check = pathlib.Path(sys.argv[2])
problems = []


def short(items):
    items = sorted(items)
    return ", ".join(items[:5]) + (f" and {len(items) - 5} more" if len(items) > 5 else "")


# columns as Genesee-TFB integration gives them (Hand-off files, Pin list columns)
MODES = ("func", "shift")
COLUMNS = ["pin", "direction", "pad_cell", "pad", "edge", "x_um", "y_um", "load_pf"] + [
    f"{mode}_{column}" for mode in MODES
    for column in ("kind", "clock", "edges", "period_ns", "min_ns", "max_ns", "case")]
KINDS = {"clock", "generated_clock", "input_delay", "output_delay", "max_delay", "untimed"}

# what each kind of budget must give
NEEDS = {
    "clock": ("clock", "period_ns"),
    "generated_clock": ("clock", "period_ns"),
    "input_delay": ("clock", "edges", "period_ns", "min_ns", "max_ns"),
    "output_delay": ("clock", "edges", "period_ns", "min_ns", "max_ns"),
    "max_delay": ("max_ns",),
    "untimed": (),
}

try:
    with open(handoff / "pins.csv", newline="") as stream:
        reader = csv.DictReader(stream, strict=True)
        rows = list(reader)
        columns = reader.fieldnames or []
except (OSError, csv.Error) as error:
    print(f"FAIL pins.csv: {error}")
    sys.exit(1)

if columns != COLUMNS:
    print(f"FAIL pins.csv: columns {','.join(columns)}, not {','.join(COLUMNS)}")
    sys.exit(1)
ragged = [str(number + 2) for number, row in enumerate(rows) if None in row or None in row.values()]
if ragged:
    print(f"FAIL pins.csv: lines with a wrong number of fields: {short(ragged)}")
    sys.exit(1)

# ports of the chip netlist
ports = {}
try:
    text = (handoff / "tfb_chip.v").read_text()
    start = re.search(r"^module\s+tfb_chip\b", text, re.M)
    if start is None:
        raise ValueError("no module tfb_chip")
    body = text[start.start():text.index("endmodule", start.start())]
    for direction, high, low, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", body, re.M):
        for name in (name.strip() for name in names.split(",")):
            if high:
                top, bottom = sorted((int(high), int(low)), reverse=True)
                ports.update({f"{name}[{bit}]": direction for bit in range(bottom, top + 1)})
            else:
                ports[name] = direction
    if not ports:
        raise ValueError("no port declarations in module tfb_chip")
except (OSError, ValueError) as error:
    problems.append(f"tfb_chip.v not read ({error})")

# signal and supply rows
signals = [row for row in rows if row["direction"] in ("input", "output", "inout")]
supplies = [row for row in rows if row["direction"] in ("power", "ground")]
strange = [row["pin"] for row in rows if row not in signals and row not in supplies]
if strange:
    problems.append(f"rows of unknown direction: {short(strange)}")
names = collections.Counter(row["pin"] for row in signals)
twice = [name for name, count in names.items() if count > 1]
if twice:
    problems.append(f"signal pins listed twice: {short(twice)}")
if ports:
    missing = set(ports) - set(names)
    extra = set(names) - set(ports)
    turned = [row["pin"] for row in signals if row["pin"] in ports and ports[row["pin"]] != row["direction"]]
    if missing:
        problems.append(f"{len(missing)} ports of tfb_chip.v missing from the list: {short(missing)}")
    if extra:
        problems.append(f"{len(extra)} signal rows not ports of tfb_chip.v: {short(extra)}")
    if turned:
        problems.append(f"directions unlike the netlist's: {short(turned)}")
pads = collections.Counter(row["pad"] for row in rows)
shared = [pad for pad, count in pads.items() if count > 1 or not pad]
if shared:
    problems.append(f"pad instances empty or listed twice: {short(shared)}")

# numbers and budgets
unread = []
unfit = []


def number(row, column):
    try:
        value = float(row[column])
        if math.isfinite(value):
            return value
    except ValueError:
        pass
    unread.append(f"{row['pin']} {column} '{row[column]}'")
    return None


for row in rows:
    for column in ("x_um", "y_um"):
        number(row, column)
    for column in COLUMNS:
        if column.endswith(("_ns", "_pf")) and row[column] != "":
            number(row, column)
    if row in supplies:
        filled = [column for column in COLUMNS[7:] if row[column] != ""]
        if filled:
            unfit.append(f"{row['pin']} {row['pad']} gives {','.join(filled)}")
        continue
    if (row["direction"] == "output") != (row["load_pf"] != ""):
        unfit.append(f"{row['pin']} load '{row['load_pf']}'")
    for mode in MODES:
        kind = row[f"{mode}_kind"]
        if kind not in KINDS:
            unfit.append(f"{row['pin']} {mode} kind '{kind}'")
            continue
        absent = [column for column in NEEDS[kind] if row[f"{mode}_{column}"] == ""]
        if absent:
            unfit.append(f"{row['pin']} {mode} {kind} without {','.join(absent)}")
        if not set(row[f"{mode}_edges"].split()) <= {"rise", "fall"}:
            unfit.append(f"{row['pin']} {mode} edges '{row[f'{mode}_edges']}'")
        if row[f"{mode}_case"] not in ("", "0", "1"):
            unfit.append(f"{row['pin']} {mode} case '{row[f'{mode}_case']}'")
if unread:
    problems.append(f"{len(unread)} fields that are no number: {short(unread)}")
if unfit:
    problems.append(f"{len(unfit)} budgets or loads out of form: {short(unfit)}")

# bond pad centres against the chip's abstract and die
centres = collections.Counter()
for row in rows:
    try:
        centres[(row["pin"], round(float(row["x_um"]), 3), round(float(row["y_um"]), 3))] += 1
    except ValueError:
        pass
try:
    with open(check / "lef_pads.csv", newline="") as stream:
        abstract = collections.Counter((row["pin"], round(float(row["x_um"]), 3), round(float(row["y_um"]), 3))
                                       for row in csv.DictReader(stream))
    if abstract != centres:
        off = [f"{pin} ({x}, {y})" for pin, x, y in (abstract - centres) + (centres - abstract)]
        problems.append(f"{len(off)} bond pads unlike the pins of tfb_chip.lef: {short(off)}")
except (OSError, ValueError, KeyError) as error:
    problems.append(f"no bond pads of tfb_chip.lef to compare ({error})")
try:
    extents = dict(line.split(None, 1) for line in (check / "gds_sizes.txt").read_text().splitlines())
    left, bottom, right, top = map(float, extents["tfb_chip"].split())
    sides = []
    for row in rows:
        try:
            x, y = float(row["x_um"]), float(row["y_um"])
        except ValueError:
            continue
        near = min((x - left, "west"), (right - x, "east"), (y - bottom, "south"), (top - y, "north"))
        if near[1] != row["edge"]:
            sides.append(f"{row['pin']} {row['pad']} on {row['edge']}, nearest {near[1]}")
    if sides:
        problems.append(f"{len(sides)} edges unlike the pads' places on the die: {short(sides)}")
except (OSError, ValueError, KeyError) as error:
    problems.append(f"no die extent from tfb_chip.gds to place the pads on ({error})")

if problems:
    print("FAIL pins.csv: " + "; ".join(problems))
    sys.exit(1)
print(f"PASS pins.csv: {len(rows)} rows of the {len(COLUMNS)} columns of the integration manual; "
      f"the {len(signals)} signal rows are the ports of tfb_chip.v with their directions, "
      f"{len(supplies)} supply rows; every number reads; every pad at its pin's place in tfb_chip.lef "
      f"and on its edge of the die")
