#!/usr/bin/env python3
# Port slacks of the timing model against the routed netlist

import argparse
import re
import sys

GROUPS = (("ingress", r"^ing_"), ("egress", r"^egr_"), ("axi", r"^axi_"),
          ("tap", r"^(tms|tdi|trst_n|tdo|tdo_en)$"), ("scan", r"^(scan_|test_mode)"))


def read_slacks(path):
    slacks = {}
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        name, direction, setup, hold = line.split()
        slacks[name] = (direction, setup, hold)
    return slacks


def group_of(name):
    for group, pattern in GROUPS:
        if re.search(pattern, name):
            return group
    return "other"


# Compare one model run with the netlist; give the table lines and the faults
def compare(model, flat, tolerance):
    worst = {}
    faults = []
    for name in sorted(flat):
        direction = flat[name][0]
        if name not in model:
            faults.append("%s is not in the model" % name)
            continue
        key = (group_of(name), direction)
        entry = worst.setdefault(key, {"ports": 0, "setup": (0.0, "-"), "hold": (0.0, "-"), "untimed": 0})
        entry["ports"] += 1
        for index, check in ((1, "setup"), (2, "hold")):
            model_slack, flat_slack = model[name][index], flat[name][index]
            if model_slack == "none" and flat_slack == "none":
                entry["untimed"] += 1 if index == 1 else 0
                continue
            if "none" in (model_slack, flat_slack):
                faults.append("%s %s: model %s, netlist %s" % (name, check, model_slack, flat_slack))
                continue
            difference = float(model_slack) - float(flat_slack)
            if abs(difference) > abs(entry[check][0]):
                entry[check] = (difference, name)
            if abs(difference) > tolerance:
                faults.append("%s %s: model %+.3f ns from the netlist" % (name, check, difference))
    lines = ["%-8s %-6s %5s %7s %9s %-18s %9s %-18s" % ("group", "dir", "ports", "untimed", "setup", "port",
                                                      "hold", "port")]
    for (group, direction), entry in sorted(worst.items()):
        lines.append("%-8s %-6s %5d %7d %+9.3f %-18s %+9.3f %-18s" % (
            group, direction, entry["ports"], entry["untimed"], entry["setup"][0], entry["setup"][1],
            entry["hold"][0], entry["hold"][1]))
    return lines, faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", required=True)
    parser.add_argument("--flat", required=True)
    parser.add_argument("--model", required=True)
    parser.add_argument("--model-plain", required=True)
    parser.add_argument("--tolerance", type=float, required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    flat = read_slacks(args.flat)
    lines = ["corner %s" % args.corner,
             "Slack of the model minus slack of the routed netlist, in ns; a positive figure is optimistic.",
             "section derated: the model with the block's derates",
             ]
    table, faults = compare(read_slacks(args.model), flat, args.tolerance)
    lines += table
    lines += ["FAIL " + fault for fault in faults[:20]]
    lines.append("section plain: the model as written, without derates")
    table, plain_faults = compare(read_slacks(args.model_plain), flat, args.tolerance)
    lines += table
    lines.append("ports beyond %.3f ns without derates: %d (not a failure)" % (args.tolerance, len(plain_faults)))
    lines.append("validate: %s %s, %d ports, %d beyond %.3f ns" % (
        "FAIL" if faults else "PASS", args.corner, len(flat), len(faults), args.tolerance))
    with open(args.report, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
