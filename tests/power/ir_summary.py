#!/usr/bin/env python3
"""IR drop of the power workloads: the peak, and each rail against the limit."""

import argparse
import sys
from pathlib import Path


def read_report(path):
    report = {"drops": {}}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) < 2 or words[0] != "workload" or len(words) % 2:
            raise ValueError(f"{path}: unreadable line: {line}")
        fields = dict(zip(words[0::2], words[1::2]))
        if "power_mw" in fields:
            report["workload"] = fields["workload"]
            report["power_mw"] = float(fields["power_mw"])
            report["annotated_pct"] = float(fields["annotated_pct"])
        elif "drop_pct" in fields:
            key = (float(fields["scale"]), fields["net"])
            report["drops"][key] = (float(fields["drop_mv"]), float(fields["drop_pct"]))
        else:
            raise ValueError(f"{path}: unreadable line: {line}")
    if "power_mw" not in report:
        raise ValueError(f"{path}: no power line")
    return report


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+")
    parser.add_argument("--scale", type=float, required=True)
    parser.add_argument("--limit-pct", type=float, required=True)
    parser.add_argument("--signoff-workload", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read every workload's report
    try:
        reports = [read_report(path) for path in args.reports]
    except (OSError, ValueError) as problem:
        print(f"IR FAIL: {problem}")
        return 1
    faults = []
    for report in reports:
        for net in ("VDD", "VSS"):
            for scale in (1.0, args.scale):
                if (scale, net) not in report["drops"]:
                    faults.append(f"{report['workload']}: no {net} drop at {scale:.2f} times its power")

    # Name the peak and hold each rail at the scaled power to the limit
    peak = max(reports, key=lambda report: report["power_mw"])
    lines = [f"{'workload':10} {'power mW':>9} {'VDD %':>7} {'VSS %':>7} {'VDD % x' + format(args.scale, '.2f'):>12} "
             f"{'VSS % x' + format(args.scale, '.2f'):>12}"]
    for report in reports:
        drops = report["drops"]
        cells = [f"{drops.get((scale, net), (0.0, float('nan')))[1]:.3f}"
                 for scale in (1.0, args.scale) for net in ("VDD", "VSS")]
        lines.append(f"{report['workload']:10} {report['power_mw']:9.2f} {cells[0]:>7} {cells[1]:>7} {cells[2]:>12} "
                     f"{cells[3]:>12}")
        for net in ("VDD", "VSS"):
            scaled = drops.get((args.scale, net))
            if scaled and scaled[1] > args.limit_pct:
                faults.append(f"{report['workload']}: {net} drops {scaled[1]:.3f}% at {args.scale:.2f} times its power, "
                              f"over {args.limit_pct}%")
    lines.append(f"peak: {peak['workload']} at {peak['power_mw']:.2f} mW")
    if peak["workload"] != args.signoff_workload:
        faults.append(f"the peak is {peak['workload']}, but sign-off judges {args.signoff_workload}")

    # Report, and fail on any fault
    for line in lines:
        print(f"ir: {line}")
    for fault in faults:
        print(f"ir: {fault}")
    if faults:
        print(f"IR FAIL: {len(faults)} faults")
        return 1
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"IR PASS: every rail within {args.limit_pct}% at {args.scale:.2f} times each workload, "
          f"and the peak is the one that sign-off judges")
    return 0


if __name__ == "__main__":
    sys.exit(main())
