#!/usr/bin/env python3
"""Release bounds on the reports of a build."""

import argparse
import json
import re
import sys
from pathlib import Path


class Unread(Exception):
    pass


def text_of(path):
    if not Path(path).is_file():
        raise Unread(f"{path}: missing")
    return Path(path).read_text()


def bist_power(path):
    try:
        figures = json.loads(text_of(path))["figures"]
        return float(figures["power_mw"])
    except (ValueError, KeyError, TypeError) as error:
        raise Unread(f"{path}: no figure power_mw ({error})")


def workload_power(path, workload):
    for line in text_of(path).splitlines():
        words = line.split()
        fields = dict(zip(words[0::2], words[1::2]))
        if fields.get("workload") == workload and "power_mw" in fields:
            return float(fields["power_mw"])
    raise Unread(f"{path}: no power line of the {workload} workload")


def hold_share(path):
    found = re.findall(r"^hold_cells: (\d+) cells, (\S+) um2, (\S+)% of", text_of(path), re.M)
    if not found:
        raise Unread(f"{path}: no hold_cells line")
    return float(found[-1][2])


def clock_row(path, corner, clock):
    """Count, earliest and latest latency and their spread for a clock's registers at one corner."""
    section = None
    for line in text_of(path).splitlines():
        if line.startswith("corner "):
            section = line.split(",")[0].split()[1]
        if section != corner:
            continue
        match = re.match(rf"all {clock} registers\s+(\d+)\s+\S+\s+(\S+)\s+(\S+)\s+(\S+)\s", line)
        if match:
            count, low, high, spread = match.groups()
            return int(count), float(low), float(high), float(spread)
    raise Unread(f"{path}: no 'all {clock} registers' row at the {corner} corner")


def utilization(path, stage):
    match = re.search(rf"^check_floorplan: \S+ {stage} utilization ([\d.]+)%", text_of(path), re.M)
    if not match:
        raise Unread(f"{path}: no {stage} utilization line")
    return float(match.group(1))


def instance_count(path):
    match = re.search(r"^total\s+(\d+)\s", text_of(path), re.M)
    if not match:
        raise Unread(f"{path}: no total line")
    return int(match.group(1))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bist-report", required=True)
    parser.add_argument("--power-dir", required=True)
    parser.add_argument("--shift-ir")
    parser.add_argument("--hold-log", required=True)
    parser.add_argument("--clock-report", required=True)
    parser.add_argument("--clock-corner", default="slow")
    parser.add_argument("--scan-check", required=True)
    parser.add_argument("--placed-check", required=True)
    parser.add_argument("--synth-count", required=True)
    parser.add_argument("--bist-max-mw", type=float, required=True)
    parser.add_argument("--shift-max-mw", type=float, required=True)
    parser.add_argument("--hold-below-pct", type=float, required=True)
    parser.add_argument("--clk-spread-max-ns", type=float, required=True)
    args = parser.parse_args()
    power_dir = Path(args.power_dir)
    failed = 0

    def measure(label, read, bound=None, passes=None, unit=""):
        nonlocal failed
        try:
            value = read()
        except Unread as error:
            print(f"bounds: FAIL {label}: {error}")
            failed += 1
            return
        if bound is None:
            print(f"bounds: {label} {value} {unit}".rstrip())
            return
        verdict = "PASS" if passes(value) else "FAIL"
        failed += verdict == "FAIL"
        print(f"bounds: {verdict} {label} {value:.3f} {unit}, {bound}")

    # Power, by the sign-off's BIST run and the project's own runs
    measure("BIST power by sign-off", lambda: bist_power(args.bist_report),
            f"at most {args.bist_max_mw} mW", lambda value: value <= args.bist_max_mw, "mW")
    shift_ir = args.shift_ir or power_dir / "shift.ir"
    measure("scan shift power by own run", lambda: workload_power(shift_ir, "shift"),
            f"at most {args.shift_max_mw} mW", lambda value: value <= args.shift_max_mw, "mW")
    for workload in ("traffic", "bist"):
        measure(f"{workload} power by own run (mW)", lambda: workload_power(power_dir / f"{workload}.ir", workload))

    # Hold repair and the clk tree
    measure("hold cell area share", lambda: hold_share(args.hold_log),
            f"under {args.hold_below_pct}%", lambda value: value < args.hold_below_pct, "%")
    row = {}

    def spread():
        count, low, high, spread = clock_row(args.clock_report, args.clock_corner, "clk")
        row.update(count=count, low=low, high=high)
        return spread
    measure(f"clk spread at {args.clock_corner}", spread,
            f"at most {args.clk_spread_max_ns} ns", lambda value: value <= args.clk_spread_max_ns + 1e-9, "ns")
    if row:
        print(f"bounds: clk registers {row['count']}, earliest {row['low']:.3f} ns, latest {row['high']:.3f} ns")

    # Sizes, reported without a bound
    measure("scan netlist utilization (%)", lambda: utilization(args.scan_check, "scan netlist"))
    measure("placed utilization (%)", lambda: utilization(args.placed_check, "placed"))
    measure("synthesized instances", lambda: instance_count(args.synth_count))

    print(f"bounds: {'FAIL, ' + str(failed) + ' failed' if failed else 'PASS, every bound held'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
