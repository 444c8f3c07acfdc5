#!/usr/bin/env python3
"""Worst paths and endpoints of a sign-off run, as tables for the closure record."""

import argparse
import re
import sys
from pathlib import Path

MODES = ["func", "shift", "capture", "bist", "tap"]

# Path classes, first match wins: (name, start pattern, end pattern)
CLASSES = [
    ("scan shift", r".", r"/SCD$|^scan_out"),
    ("SRAM read into DOUT", r"\.sram\.memory(/B_DOUT|$)", r"\.dout\["),
    ("read data into select", r"slot_memory\.macro\[\d+\]\.dout|egress\[\d+\]\.select\.", r"egress\[\d+\]\.select\.|^egr_"),
    ("map lookup", r"egress\[\d+\]\.map\.(active|lookup|group)", r"slot_memory\.macro\[\d+\]\.read_|egress\[\d+\]\.(map\.(lookup|group)|select\.)"),
    ("map write and read-back", r"registers\.|egress\[\d+\]\.map\.", r"registers\.|egress\[\d+\]\.map\."),
    ("write bus and read address into the macros", r"slot_memory\.|ingress_align\.|frame_timer\.", r"slot_memory\.(w2_|macro\[\d+\]\.(w2_|sram))"),
    ("ingress and frame timing", r"^ing_|ingress_align\.|frame_timer\.", r"ingress_align\.|frame_timer\.|slot_memory\.w1_|egress\[\d+\]\.map\.index"),
    ("AXI hand-off", r"axi_slave\.|registers\.|^axi_", r"axi_slave\.|registers\.|^axi_"),
    ("TAP", r"tap\.|^t(ms|di|rst_n)$", r"tap\.|^tdo"),
    ("BIST", r"mbist\.|\.compare\.", r"mbist\.|\.compare\.|\.sram\.memory"),
]


def path_class(start, end):
    """Name the class of a path from its start and end pins."""
    for name, start_pattern, end_pattern in CLASSES:
        if re.search(start_pattern, start) and re.search(end_pattern, end):
            return name
    return "other"


def read_slacks(folder, side, check):
    """Read (slack, end, start) of every endpoint of one check from the run's facts."""
    facts = folder / "sta.tsv"
    if not facts.exists():
        sys.exit(f"closure_paths: {facts} is missing")
    rows = []
    for line in facts.read_text().splitlines():
        fields = line.split("\t")
        if len(fields) >= 7 and fields[0] == "slack" and fields[1] == side and fields[2] == check:
            rows.append((float(fields[4]), fields[5], fields[6]))
    if not rows:
        sys.exit(f"closure_paths: no {side} {check} slack in {facts}")
    return sorted(rows)


def read_paths(report, default_check):
    """Split a path report into paths with start, end, check, slack and lines."""
    if not report.exists():
        sys.exit(f"closure_paths: {report} is missing")
    paths = []
    current = None
    for line in report.read_text().splitlines():
        if line.startswith("Startpoint:"):
            current = {"start": line.split()[1], "lines": [line], "check": default_check}
            paths.append(current)
            continue
        if current is None:
            continue
        current["lines"].append(line)
        if line.startswith("Endpoint:"):
            current["end"] = line.split()[1]
        match = re.search(r"\((\w+) check against", line)
        if match:
            current["check"] = match.group(1)
        if re.search(r"\(output port clocked by", line):
            current["check"] = "output"
        if line.startswith("Path Group: path delay"):
            current["check"] = "max delay" if default_check == "setup" else "min delay"
        match = re.search(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", line)
        if match:
            current["slack"] = float(match.group(1))
    return [path for path in paths if "slack" in path and "end" in path]


def clock_pins(path):
    """Return the arrival times at the launch and capture clock pins, and the capture edge."""
    times = []
    edges = []
    for line in path["lines"]:
        match = re.search(r"^\s*([\d.]+)\s+([\d.]+)\s+clock \S+ \((rise|fall) edge\)", line)
        if match:
            edges.append(float(match.group(2)))
        match = re.search(r"\s([\d.]+)\s+[v^]\s+\S+/(CLK|CLK_N|GATE|GATE_N|A_CLK|B_CLK)\s", line)
        if match:
            times.append(float(match.group(1)))
    launch = times[0] - edges[0] if times and edges else None
    capture = times[-1] - edges[-1] if len(times) > 1 and len(edges) > 1 else None
    return launch, capture


def largest_steps(path, count):
    """Return the data path's largest increments, each as delay and pin."""
    steps = []
    in_data = False
    for line in path["lines"]:
        if re.search(r"/(CLK|A_CLK|B_CLK)\s", line) and not in_data:
            in_data = True
            continue
        if "data arrival time" in line:
            break
        match = re.search(r"\s(-?[\d.]+)\s+([\d.]+)\s+[v^]\s+(\S+)", line)
        if in_data and match:
            steps.append((float(match.group(1)), match.group(3)))
    return sorted(steps, reverse=True)[:count]


def worst_path(report, checks):
    """Pick the path of least slack among the given checks."""
    paths = [path for path in read_paths(report, checks[0]) if path.get("check") in checks]
    if not paths:
        sys.exit(f"closure_paths: no {'/'.join(checks)} path in {report}")
    return min(paths, key=lambda path: path["slack"])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", type=Path, help="out folder of the sign-off run")
    parser.add_argument("--slow", default="slow_1p08V_125C")
    parser.add_argument("--fast", default="fast_1p32V_m40C")
    parser.add_argument("--count", type=int, default=10)
    arguments = parser.parse_args()

    # Print the worst setup path at the slow corner and the worst hold path at the fast one
    print("Worst path of each mode")
    for mode in MODES:
        for corner, report, checks in ((arguments.slow, "setup.rpt", ("setup",)),
                                       (arguments.slow, "setup.rpt", ("setup", "max delay")),
                                       (arguments.fast, "hold.rpt", ("hold",))):
            folder = arguments.run / "timing" / mode / corner
            path = worst_path(folder / report, checks)
            if len(checks) > 1 and path["check"] == "setup":
                continue
            launch, capture = clock_pins(path)
            steps = ", ".join(f"{pin} {delay:.3f}" for delay, pin in largest_steps(path, 3))
            print(f"{mode}\t{path['check']}\t{corner}\t{path['slack']:.3f}\t{path['start']}\t{path['end']}\t"
                  f"{'-' if launch is None else f'{launch:.3f}'}\t{'-' if capture is None else f'{capture:.3f}'}\t"
                  f"{path_class(path['start'], path['end'])}\t{steps}")

    # List the worst endpoints of setup and hold in func mode, with their path class
    for corner, side, check in ((arguments.slow, "max", "setup"), (arguments.fast, "min", "hold")):
        folder = arguments.run / "timing" / "func" / corner
        rows = read_slacks(folder, side, check)
        print(f"\nWorst {check} endpoints, func, {corner}")
        for slack, end, start in rows[:arguments.count]:
            print(f"{slack:.3f}\t{path_class(start, end)}\t{start}\t{end}")
        print(f"\nWorst {check} slack of each class, func, {corner}")
        worst = {}
        counts = {}
        for slack, end, start in rows:
            name = path_class(start, end)
            counts[name] = counts.get(name, 0) + 1
            if name not in worst:
                worst[name] = (slack, start, end)
        for name, (slack, start, end) in sorted(worst.items(), key=lambda item: item[1][0]):
            print(f"{name}\t{counts[name]}\t{slack:.3f}\t{start}\t{end}")


if __name__ == "__main__":
    main()
