#!/usr/bin/env python3
"""Verdict of one timed run: its pass line, a clean SDF annotation and no unexplained timing-check violation."""

import argparse
import csv
import re
import sys
from pathlib import Path

RESET_FELL = re.compile(r"^timed: rst_n fell at ([0-9.]+) ns")
SCAN_INPUT = re.compile(r"^timed: scan input of (\S+) changed with scan enable low at ([0-9.]+) ns")
SDF_INSTANCE = re.compile(r"^\s*\(INSTANCE (\S+)\)")
SDF_CHECK = re.compile(r"^\s*\((SETUP|HOLD) \((?:posedge|negedge) (\w+)\) \(posedge CLK\) \(([-0-9.]*):[-0-9.]*:([-0-9.]*)\)\)")


def read_violations(path, columns):
    # Read the simulator's violation report, a table separated by tabs with one header line
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    for row in rows:
        missing = [column for column in columns.values() if column not in row]
        if missing:
            raise ValueError(f"{path}: no column {', '.join(missing)} in the violation report")
    return rows


def sdf_limits(path, instances, values):
    """Setup and hold limits in ps of the named instances, by check and pin, from the SDF's timing checks."""
    limits = {}
    current = None
    with open(path) as handle:
        for line in handle:
            match = SDF_INSTANCE.match(line)
            if match:
                name = match.group(1).replace("\\", "")
                current = name if name in instances else None
                continue
            if current is None:
                continue
            match = SDF_CHECK.match(line)
            if match:
                kind, pin, low, high = match.groups()
                value = high if values == "max" else low
                if value:
                    check = "$setup" if kind == "SETUP" else "$hold"
                    limits.setdefault((current, check), []).append((pin, float(value) * 1000.0))
    return limits


def local_name(instance, scope):
    """The instance's name inside the annotated scope, or None outside it."""
    if not scope:
        return instance
    return instance[len(scope) + 1:] if instance.startswith(scope + ".") else None


def data_pin_only(limits, instance, check, limit, tolerance):
    """True where the row's limit is that of the D pin's check alone, and of no scan input or enable check."""
    pins = {pin for pin, value in limits.get((instance, check), []) if abs(value - limit) <= tolerance}
    return pins == {"D"}


def check_annotation(lines, pattern, matched, zero_counts):
    # Every annotation line must match all its cells and macros, and show zero for every count of trouble
    problems = []
    found = [line for line in lines if re.search(pattern, line)]
    if not found:
        return ["no SDF annotation line in the log"]
    for line in found:
        for pair in matched:
            for first, second in re.findall(pair, line):
                if first != second:
                    problems.append(f"annotation counts {first} and {second} differ in '{pair}'")
        for count in zero_counts:
            for value in re.findall(count, line):
                if int(value) != 0:
                    problems.append(f"annotation count '{count}' is {value}")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--name", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--pass-line", required=True, help="regular expression of the run's pass line")
    parser.add_argument("--report", help="violation report; without it the run is judged untimed")
    parser.add_argument("--annotation", help="regular expression of the simulator's SDF annotation line")
    parser.add_argument("--annotation-matched", nargs="*", default=[],
                        help="regular expressions of two counts that must be equal, such as done and given")
    parser.add_argument("--annotation-zero", nargs="*", default=[], help="regular expressions of counts that must be 0")
    parser.add_argument("--time-column", help="column of the time at which the checked signal changed")
    parser.add_argument("--check-column")
    parser.add_argument("--instance-column")
    parser.add_argument("--time-unit-ns", type=float)
    parser.add_argument("--reset-window-ns", type=float, default=14.284)
    parser.add_argument("--excused-checks", nargs="*", default=["$setup", "$hold", "$setuphold"])
    parser.add_argument("--scan-input-match-ns", type=float, default=0.001)
    parser.add_argument("--synchronizer-first", help="regular expression of the first stages of synchronizers")
    parser.add_argument("--scan-enable-high-sdf",
                        help="SDF of a run whose scan enable is held high throughout, to tell the D pin's checks by limit")
    parser.add_argument("--sdf-values", choices=("min", "max"), help="SDF values annotated in that run")
    parser.add_argument("--sdf-scope", default="", help="instance on which the SDF was annotated")
    parser.add_argument("--limit-column", default="limit")
    parser.add_argument("--limit-tolerance-ps", type=float, default=1.0)
    parser.add_argument("--seconds", type=int)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    log = Path(args.log)
    lines = log.read_text(errors="replace").splitlines() if log.exists() else []
    problems = []
    passed = [line for line in lines if re.search(args.pass_line, line)]
    if not passed:
        tail = [line for line in lines if line.strip()][-3:]
        problems.append("no pass line" + (": " + " | ".join(tail) if tail else ", the log is empty"))

    explained = []
    unexplained = []
    if args.report:
        if args.annotation:
            problems += check_annotation(lines, args.annotation, args.annotation_matched, args.annotation_zero)

        # Excuse setup and hold checks that an asynchronous rst_n assertion starts: within the bound on rst_n
        # paths every register is in reset, and what a cleared register changes reaches the others within one
        # more core period, while they are in reset
        falls = [float(match.group(1)) for match in map(RESET_FELL.match, lines) if match]
        columns = {"time": args.time_column, "check": args.check_column, "instance": args.instance_column}
        try:
            rows = read_violations(args.report, columns)
        except (OSError, ValueError) as problem:
            rows = []
            problems.append(f"no violation report: {problem}")
        # Excuse a check on the first stage of a synchronizer, which samples a signal of another clock and
        # may go metastable by design, its second stage giving the bit a whole cycle to settle.
        # Excuse too a check on a scan flop whose scan input, driven by a lockup latch, changed at the checked
        # time while its scan enable was low, since the cell models check that input whatever the enable holds
        scan_changes = [(match.group(1), float(match.group(2))) for match in map(SCAN_INPUT.match, lines) if match]
        # In a run whose scan enable is held high, excuse a check on the functional data input of a scan flop:
        # the flop takes its scan input, and the cell models check the D pin whatever the enable holds. The
        # violation report names no pin, so a row counts as the D pin's only where its limit is that of the D
        # pin's check of the instance in the SDF, and of no scan input or enable check
        data_limits = {}
        if args.scan_enable_high_sdf:
            if not args.sdf_values:
                problems.append("--scan-enable-high-sdf needs --sdf-values")
            else:
                names = {local_name(row[args.instance_column], args.sdf_scope) for row in rows}
                try:
                    data_limits = sdf_limits(args.scan_enable_high_sdf, names - {None}, args.sdf_values)
                except OSError as problem:
                    problems.append(f"no SDF for the data pin checks: {problem}")
        for row in rows:
            event = float(row[args.time_column]) * args.time_unit_ns
            check = row[args.check_column]
            instance = row[args.instance_column]
            entry = f"{check} {instance} at {event:.3f} ns"
            cause = next((fall for fall in falls if 0.0 <= event - fall <= args.reset_window_ns), None)
            scan_input = any(instance.endswith("." + name) and abs(event - time) <= args.scan_input_match_ns
                             for name, time in scan_changes)
            if cause is not None and check in args.excused_checks:
                explained.append(f"asynchronous rst_n assertion: {entry}, {event - cause:.3f} ns after rst_n fell")
            elif scan_input and check in args.excused_checks:
                explained.append(f"scan input behind a lockup latch, scan enable low: {entry}")
            elif (args.synchronizer_first and re.search(args.synchronizer_first, instance)
                  and check in args.excused_checks):
                explained.append(f"first stage of a synchronizer, whose input is asynchronous: {entry}")
            elif (args.scan_enable_high_sdf and check in ("$setup", "$hold") and args.limit_column in row
                  and data_pin_only(data_limits, local_name(instance, args.sdf_scope), check, float(row[args.limit_column]),
                                    args.limit_tolerance_ps)):
                explained.append(f"functional data input of a scan flop, scan enable high: {entry}, "
                                 f"limit {float(row[args.limit_column]):.0f} ps of the D pin")
            else:
                unexplained.append(entry)
        if unexplained:
            problems.append(f"{len(unexplained)} unexplained timing-check violations")

    # Write the verdict with every violation listed
    seconds = f", {args.seconds} s" if args.seconds is not None else ""
    checks = (f", {len(unexplained) + len(explained)} timing-check violations ({len(explained)} explained)"
              if args.report else ", timing checks off")
    verdict = "PASS" if not problems else "FAIL"
    summary = f"{args.name}: {verdict}{checks}{seconds}"
    report = [summary]
    report += [f"  {line.strip()}" for line in passed[:1]]
    report += [f"  problem: {problem}" for problem in problems]
    report += [f"  unexplained: {entry}" for entry in unexplained[:20]]
    report += [f"  explained, {entry}" for entry in explained]
    print("\n".join(report))
    if problems:
        print(f"TIMED FAIL: {args.name}")
        return 1
    Path(args.out).write_text("\n".join(report) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
