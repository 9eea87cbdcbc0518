"""Latency table of the bench's latency run, with the latency from ADC pin to
DAC pin at both corners from the delays of scripts/latency_pins.tcl.

    latency_table.py OUT [DELAYS]     writes OUT/latency_table.txt and prints the verdict

DELAYS holds each corner's latency_pins_CORNER.tsv and session log, and
defaults to $LATENCY_DELAYS.
"""
import math
import os
import pathlib
import re
import sys

LINE = re.compile(r"latency phase (-?\d+) ps skew (\d+)/(\d+)/(\d+)/(\d+) rep (\d+): "
                  r"(\d+) (\d+) (\d+) (\d+) ps \(([\d.]+) cycles\)")
FIGURE = re.compile(r"FIGURE (latency_max_cycles|latency_spread_ns) ([\d.]+)")
RUNS = ["rtl.zero", "netlist.seed1", "netlist.seed2", "netlist.seed3", "netlist.ones"]

CORNERS = ["slow_1p08V_125C", "fast_1p32V_m40C"]
LANES = range(4)
LIMIT_CYCLES = 24.0
CORE_NS = 8.5034
# the testbench runs core_clk at 8.5034 ns rounded to an even number of ps
BENCH_CORE_PS = 8504
FIELDS = {"capture": 11, "crossing": 14, "launch": 13}


def read(path):
    points, figures, passed = {}, {}, False
    for line in path.read_text(errors="replace").splitlines():
        m = LINE.search(line)
        if m:
            g = m.groups()
            key = (int(g[0]), tuple(int(x) for x in g[1:5]))
            value = (tuple(int(x) for x in g[6:10]), g[10])
            if abs(value[0][0] / BENCH_CORE_PS - float(g[10])) > 0.0006:
                raise ValueError(f"{path.name}: phase {g[0]} ps is not counted in cycles of {BENCH_CORE_PS} ps")
            if key in points and points[key] != value:
                raise ValueError(f"{path.name}: two resets differ at phase {g[0]} ps")
            points[key] = value
            continue
        m = FIGURE.search(line)
        if m:
            figures[m.group(1)] = float(m.group(2))
        if line.strip() == "BENCH PASS":
            passed = True
    return points, figures, passed


def session_status(path):
    """The status line of an sta session log, which ends in 'exit N'."""
    if not path.is_file():
        return f"no session log {path}"
    lines = [line for line in path.read_text(errors="replace").splitlines() if line.strip()]
    if not lines or not re.fullmatch(r"exit \d+", lines[-1]):
        return f"session log {path} ends without an exit status"
    if lines[-1] != "exit 0":
        return f"the session failed: {lines[-2] if len(lines) > 1 else lines[-1]}"
    return None


def read_delays(folder, corner):
    """{(kind, lane[, bit]): [floats]} and the inputs line of one corner's report."""
    status = session_status(folder / f"latency_pins_{corner}.log")
    if status:
        raise ValueError(f"{corner}: {status}")
    path = folder / f"latency_pins_{corner}.tsv"
    if not path.is_file():
        raise ValueError(f"{corner}: no delay report {path}")
    rows, source = {}, None
    for line in path.read_text(errors="replace").splitlines():
        m = re.match(rf"# corner {corner}; (.*)$", line)
        if m:
            source = m.group(1)
            continue
        if line.startswith("#"):
            continue
        fields = line.split("\t")
        kind = fields[1] if len(fields) > 1 else ""
        if fields[0] != corner or kind not in FIELDS or len(fields) != FIELDS[kind]:
            raise ValueError(f"{corner}: unparsed line in {path}: {line}")
        try:
            lane = int(fields[2])
            key = (kind, lane, int(fields[3])) if kind == "crossing" else (kind, lane)
            values = [float(value) for value in fields[4 if kind == "crossing" else 3:]]
            if not all(math.isfinite(value) for value in values):
                raise ValueError
        except ValueError:
            raise ValueError(f"{corner}: unparsed figure in {path}: {line}") from None
        if key in rows:
            raise ValueError(f"{corner}: {kind} lane {lane} twice in {path}")
        rows[key] = values
    if source is None:
        raise ValueError(f"{corner}: no inputs line in {path}")
    for lane in LANES:
        for key in [("capture", lane), ("launch", lane)] + [("crossing", lane, bit) for bit in range(4)]:
            if key not in rows:
                raise ValueError(f"{corner}: no {' '.join(map(str, key))} figures in {path}")
    return rows, source


def pin_latency(rows, corner, sim):
    """Rows of the pin latency of one corner, the detail lines and the misses."""
    # every lane is read in the slot of the latest word, so the latest
    # crossing over the lanes and pointer bits moves all four; the capture
    # and launch flops only have to keep their windows
    table, details, misses = [], [], []
    shifts = {lane: [max(rows[("crossing", lane, bit)][side] for bit in range(4)) for side in (8, 9)]
              for lane in LANES}
    receive_early = max(shift[0] for shift in shifts.values())
    receive_late = max(shift[1] for shift in shifts.values())
    for lane in LANES:
        capture = rows[("capture", lane)]
        launch = rows[("launch", lane)]
        late_bit = max(range(4), key=lambda bit: rows[("crossing", lane, bit)][9])
        crossing = rows[("crossing", lane, late_bit)]
        transmit_early, transmit_late = launch[2], launch[3]
        offset_early = (receive_early + transmit_early) / CORE_NS
        offset_late = (receive_late + transmit_late) / CORE_NS
        common, skewed = sim[lane]
        row = [corner, lane, shifts[lane][0], shifts[lane][1], transmit_early, transmit_late,
               offset_early, offset_late, common[0], common[1], common[0] + offset_early,
               common[1] + offset_late, 19.0 + offset_late, skewed, skewed + offset_late,
               20.0 + offset_late]
        table.append(row)
        details.append(
            f"lane {lane} {corner:<16} receive {shifts[lane][0]:.3f}/{shifts[lane][1]:.3f}: pointer bit {late_bit} "
            f"at the synchronizer {crossing[2]:.3f}/{crossing[3]:.3f} after adc_clk{lane}, setup {crossing[6]:.3f}, "
            f"hold {crossing[7]:.3f}, core_clk there {crossing[4]:.3f}/{crossing[5]:.3f}")
        details.append(
            f"lane {lane} {corner:<16} transmit {transmit_early:.3f}/{transmit_late:.3f}: core_clk at the toggle flop "
            f"{launch[0]:.3f}/{launch[1]:.3f}, then {transmit_early - launch[0]:.3f}/{transmit_late - launch[1]:.3f} "
            f"to the dac_clk{lane} pin")
        details.append(
            f"lane {lane} {corner:<16} windows: adc_clk{lane} at the capture flops {min(capture[0], capture[2]):.3f} "
            f"to {max(capture[1], capture[3]):.3f}, data {capture[4]:.3f} to {capture[5]:.3f}, slack "
            f"{capture[6]:.3f}/{capture[7]:.3f}; core_clk at the launch flops {launch[4]:.3f} to {launch[5]:.3f}, "
            f"data at the pins {launch[6]:.3f} to {launch[7]:.3f}, slack {launch[8]:.3f}/{launch[9]:.3f}")
        for name, value in (("ADC capture setup", capture[6]), ("ADC capture hold", capture[7]),
                            ("DAC window setup", launch[8]), ("DAC window hold", launch[9])):
            if value < 0:
                misses.append(f"lane {lane} {corner}: {name} slack {value:.3f} ns, so the edges counted are not "
                              f"those that carry the word")
        for name, value in (("at a common phase", row[12]), ("with lanes a core cycle apart", row[15])):
            if value > LIMIT_CYCLES:
                misses.append(f"lane {lane} {corner}: {value:.3f} core cycles {name}, above {LIMIT_CYCLES:.0f}")
    details.append(f"{corner}: every lane is read after the latest crossing, {receive_early:.3f}/{receive_late:.3f} ns")
    return table, details, misses


def bench_cycles(rtl):
    """Per lane: (least, most) cycles at a common phase and the most with skewed lanes."""
    result = {}
    for lane in LANES:
        common = [value[0][lane] / BENCH_CORE_PS for key, value in rtl.items() if key[1] == (0, 0, 0, 0)]
        skewed = [value[0][lane] / BENCH_CORE_PS for key, value in rtl.items() if key[1] != (0, 0, 0, 0)]
        if not common or not skewed:
            return None
        result[lane] = ((min(common), max(common)), max(skewed))
    return result


def main():
    if len(sys.argv) not in (2, 3):
        print("usage: latency_table.py OUT [DELAYS]")
        return 2
    out = pathlib.Path(sys.argv[1])
    delays = sys.argv[2] if len(sys.argv) == 3 else os.environ.get("LATENCY_DELAYS", "")
    misses, results = [], {}
    for run in RUNS:
        path = out / f"{run}.log"
        if not path.is_file():
            misses.append(f"{run}: no log")
            continue
        try:
            points, figures, passed = read(path)
        except ValueError as error:
            misses.append(str(error))
            continue
        if not passed:
            misses.append(f"{run}: no BENCH PASS")
        if not points:
            misses.append(f"{run}: no latency point printed")
        if set(figures) != {"latency_max_cycles", "latency_spread_ns"}:
            misses.append(f"{run}: closing figures missing")
        results[run] = (points, figures)
    rtl = results.get("rtl.zero", ({}, {}))[0]
    for run, (points, _) in results.items():
        if run != "rtl.zero" and points != rtl:
            misses.append(f"{run}: latencies differ from the RTL's")
    rows = ["phase_ns  lane_skew_ns                 rtl_ch0  rtl_ch1  rtl_ch2  rtl_ch3  "
            "net_ch0  net_ch1  net_ch2  net_ch3  ch0_cycles"]
    net = results.get("netlist.seed1", ({}, {}))[0]
    for key in sorted(rtl, key=lambda k: (k[1] != (0, 0, 0, 0), k[0])):
        phase, skew = key
        r = rtl[key][0]
        n = net.get(key, (("-",) * 4, "-"))[0]
        fmt = lambda v: f"{v / 1000:.3f}" if isinstance(v, int) else v
        rows.append(f"{phase / 1000:<9.3f} {'/'.join(f'{s / 1000:.3f}' for s in skew):<28} "
                    + "  ".join(f"{fmt(v):>7}" for v in r) + "  "
                    + "  ".join(f"{fmt(v):>7}" for v in n) + f"  {rtl[key][1]:>10}")
    figures = results.get("rtl.zero", ({}, {}))[1]
    rows.append("")
    for name in ("latency_max_cycles", "latency_spread_ns"):
        rows.append(f"{name} {figures.get(name, 'missing')}")

    # latency at the pins
    sim = bench_cycles(rtl)
    if sim is None:
        misses.append("rtl.zero: no points at a common phase or with skewed lanes")
    if not delays:
        misses.append("no delay folder named (argument or LATENCY_DELAYS)")
    table, details, sources = [], [], []
    for corner in CORNERS:
        if not delays:
            break
        try:
            corner_rows, source = read_delays(pathlib.Path(delays), corner)
        except ValueError as error:
            misses.append(str(error))
            continue
        sources.append(source)
        if sim is not None:
            corner_table, corner_details, corner_misses = pin_latency(corner_rows, corner, sim)
            table += corner_table
            details += corner_details
            misses += corner_misses
    if len(set(sources)) > 1:
        misses.append("the corners were measured on different inputs")
    rows.append("")
    rows.append(f"ADC pin to DAC pin, core cycles of {CORE_NS} ns (delays of latency_pins, {sources[0] if sources else 'none'})")
    rows.append("receive (the lane's own crossing) and transmit in ns, early/late; the offset takes the latest lane's "
                "crossing; 'any phase' bounds every ADC phase")
    rows.append("corner           lane  receive          transmit       offset         bench common     "
                "pins common      any phase  bench skewed  pins skewed  any phase skewed")
    for row in table:
        rows.append(f"{row[0]:<16} {row[1]:>4}  {row[2]:>6.3f}/{row[3]:<6.3f}  {row[4]:>6.3f}/{row[5]:<6.3f}  "
                    f"{row[6]:.3f}/{row[7]:.3f}    {row[8]:.3f}-{row[9]:.3f}    {row[10]:.3f}-{row[11]:.3f}    "
                    f"{row[12]:>9.3f}  {row[13]:>12.3f}  {row[14]:>11.3f}  {row[15]:>16.3f}")
    rows.append("")
    rows += details
    if misses:
        verdict = "FAIL latency run: " + "; ".join(misses)
    else:
        sampled = max(max(row[11], row[14]) for row in table)
        bound = max(row[15] for row in table)
        verdict = (f"PASS latency run: {len(rtl)} points, every run BENCH PASS, the netlists' latencies equal the "
                   f"RTL's; ADC pin to DAC pin at most {sampled:.3f} core cycles at the bench's phases and "
                   f"{bound:.3f} at any phase with lanes up to a core cycle apart, limit {LIMIT_CYCLES:.0f}")
    rows.append("")
    rows.append(verdict)
    (out / "latency_table.txt").write_text("\n".join(rows) + "\n")
    print(verdict)
    return 0 if not misses else 1


if __name__ == "__main__":
    sys.exit(main())
