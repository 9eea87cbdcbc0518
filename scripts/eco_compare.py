"""Usage: eco_compare.py BEFORE AFTER, two folders of tables from scripts/eco_timing.tcl."""
import math
import pathlib
import sys

ARRIVALS = ["sink", "kind", "edge", "late_ns", "early_ns"]
REGISTERS = ["clock_pin", "kind", "capture_setup_ns", "capture_hold_ns", "launch_setup_ns", "launch_hold_ns"]
KINDS = {"flop", "latch", "sram", "partition"}
EDGES = {"rise", "fall"}


class Unreadable(Exception):
    pass


def number(text, path, line_number, finite):
    try:
        value = float(text)
    except ValueError:
        raise Unreadable(f"{path}:{line_number}: unparsed value {text!r}") from None
    if math.isnan(value) or (finite and math.isinf(value)):
        raise Unreadable(f"{path}:{line_number}: unparsed value {text!r}")
    return value


def read_table(path, header, finite):
    if not path.is_file():
        raise Unreadable(f"no table {path}")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != header:
        raise Unreadable(f"{path}: header is not {' '.join(header)}")
    rows = {}
    for line_number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(header) or fields[1] not in KINDS:
            raise Unreadable(f"{path}:{line_number}: unparsed line {line!r}")
        if fields[0] in rows:
            raise Unreadable(f"{path}:{line_number}: {fields[0]} is listed twice")
        first_number = 3 if header is ARRIVALS else 2
        if header is ARRIVALS and fields[2] not in EDGES:
            raise Unreadable(f"{path}:{line_number}: unparsed edge {fields[2]!r}")
        values = [number(text, path, line_number, finite) for text in fields[first_number:]]
        rows[fields[0]] = (fields[1:first_number], values)
    if not rows:
        raise Unreadable(f"{path}: no rows")
    return rows


def tables(folder):
    names = sorted(path.name[len("arrivals_"):-len(".tsv")] for path in folder.glob("arrivals_*.tsv"))
    if not names:
        raise Unreadable(f"no arrivals_*.tsv in {folder}")
    return names


def compare(name, before, after):
    arrivals = read_table(before / f"arrivals_{name}.tsv", ARRIVALS, True)
    budgets = read_table(before / f"registers_{name}.tsv", REGISTERS, False)
    moved = read_table(after / f"arrivals_{name}.tsv", ARRIVALS, True)
    misses, news, headroom = [], [], []
    for sink, (labels, (late, early)) in arrivals.items():
        if sink not in budgets:
            raise Unreadable(f"{before}/registers_{name}.tsv: no budget for {sink}")
        capture_setup, capture_hold, launch_setup, launch_hold = budgets[sink][1]
        if sink not in moved:
            misses.append(f"miss {name} {sink}: in {before}, not in {after}")
            continue
        moved_labels, (moved_late, moved_early) = moved[sink]
        if moved_labels != labels:
            misses.append(f"miss {name} {sink}: {' '.join(labels)} before, {' '.join(moved_labels)} after")
            continue
        later = round(moved_late - late, 4)
        earlier = round(early - moved_early, 4)
        later_budget = min(capture_hold, launch_setup)
        earlier_budget = min(capture_setup, launch_hold)
        if later > 0 and later > later_budget:
            misses.append(f"miss {name} {sink}: late arrival {later:.4f} ns later, budget {later_budget:.4f} ns "
                          f"(capture hold {capture_hold:.4f}, launch setup {launch_setup:.4f})")
        if earlier > 0 and earlier > earlier_budget:
            misses.append(f"miss {name} {sink}: early arrival {earlier:.4f} ns earlier, budget {earlier_budget:.4f} ns "
                          f"(capture setup {capture_setup:.4f}, launch hold {launch_hold:.4f})")
        left = min(later_budget - max(later, 0), earlier_budget - max(earlier, 0))
        headroom.append((left, max(abs(later), abs(earlier)), sink))
    for sink, (labels, (late, early)) in sorted(moved.items()):
        if sink not in arrivals:
            news.append(f"new {name} {sink} {' '.join(labels)} late {late:.4f} early {early:.4f} ns")
    return misses, news, headroom


def main():
    if len(sys.argv) != 3:
        print("usage: eco_compare.py BEFORE AFTER")
        return 2
    before, after = pathlib.Path(sys.argv[1]), pathlib.Path(sys.argv[2])
    misses, news, headroom = [], [], {}
    try:
        names = tables(before)
        if tables(after) != names:
            raise Unreadable(f"{after} has tables for {' '.join(tables(after))}, {before} for {' '.join(names)}")
        for name in names:
            name_misses, name_news, headroom[name] = compare(name, before, after)
            misses += name_misses
            news += name_news
    except Unreadable as error:
        print(f"FAIL eco compare: {error}")
        return 1
    for line in misses + news:
        print(line)
    least = min((entry + (name,) for name, entries in headroom.items() for entry in entries), default=None)
    moved = max((entry[1:] + (name,) for name, entries in headroom.items() for entry in entries), default=None)
    sinks = sum(len(entries) for entries in headroom.values())
    summary = f"{sinks} sinks compared at {' '.join(names)}, {len(news)} new sinks"
    if moved and moved[0] > 0:
        summary += f"; largest change {moved[0]:.4f} ns at {moved[1]} ({moved[2]})"
    else:
        summary += "; no arrival changed"
    if least:
        summary += f"; least budget left {least[0]:.4f} ns at {least[2]} ({least[3]})"
    if misses:
        print(f"FAIL eco compare: {len(misses)} {'miss' if len(misses) == 1 else 'misses'}; {summary}")
        return 1
    print(f"PASS eco compare: every sink within its budget; {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
