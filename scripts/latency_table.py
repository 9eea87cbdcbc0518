"""Table of the latency run (scripts/latency_run.sh): each phase and lane skew
with the four channels' latencies on the RTL and on the netlists, and the
verdict. Every log must end in BENCH PASS with its closing figures, and every
netlist run must print the RTL's latencies to the picosecond; anything else,
an unread log included, fails.

    latency_table.py OUT     writes OUT/latency_table.txt and prints the verdict
"""
import pathlib
import re
import sys

LINE = re.compile(r"latency phase (-?\d+) ps skew (\d+)/(\d+)/(\d+)/(\d+) rep (\d+): "
                  r"(\d+) (\d+) (\d+) (\d+) ps \(([\d.]+) cycles\)")
FIGURE = re.compile(r"FIGURE (latency_max_cycles|latency_spread_ns) ([\d.]+)")
RUNS = ["rtl.zero", "netlist.seed1", "netlist.seed2", "netlist.seed3", "netlist.ones"]


def read(path):
    points, figures, passed = {}, {}, False
    for line in path.read_text(errors="replace").splitlines():
        m = LINE.search(line)
        if m:
            g = m.groups()
            key = (int(g[0]), tuple(int(x) for x in g[1:5]))
            value = (tuple(int(x) for x in g[6:10]), g[10])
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


def main():
    out = pathlib.Path(sys.argv[1])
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
    verdict = ("PASS latency run: %d points, every run BENCH PASS, the netlists' latencies equal the RTL's"
               % len(rtl)) if not misses else "FAIL latency run: " + "; ".join(misses)
    rows.append(verdict)
    (out / "latency_table.txt").write_text("\n".join(rows) + "\n")
    print(verdict)
    return 0 if not misses else 1


if __name__ == "__main__":
    sys.exit(main())
