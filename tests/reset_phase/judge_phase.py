#!/usr/bin/env python3
"""Verdict of one reset phase sweep: its pass line, a clean SDF annotation and no timing-check row away from a reset edge."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "timed"))
from judge_run import check_annotation, read_violations  # noqa: E402

RESET_EDGE = re.compile(r"^reset_phase: (aresetn|rst_n) (fell|rose) at ([0-9.]+) ns")
REGISTER_INDEX = re.compile(r"\[[0-9]+\]")
SHOWN_GROUPS = 12


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--name", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--pass-line", required=True, help="regular expression of the run's pass line")
    parser.add_argument("--report", required=True, help="violation report of the timing checks")
    parser.add_argument("--annotation", required=True, help="regular expression of the simulator's SDF annotation line")
    parser.add_argument("--annotation-matched", nargs="*", default=[])
    parser.add_argument("--annotation-zero", nargs="*", default=[])
    parser.add_argument("--time-column", required=True)
    parser.add_argument("--check-column", required=True)
    parser.add_argument("--instance-column", required=True)
    parser.add_argument("--time-unit-ns", type=float, required=True)
    parser.add_argument("--window-ns", type=float, default=14.284)
    parser.add_argument("--excused-checks", nargs="*",
                        default=["$setup", "$hold", "$setuphold", "$recovery", "$removal", "$recrem"])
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
    problems += check_annotation(lines, args.annotation, args.annotation_matched, args.annotation_zero)

    # Place every row after the last reset edge at the pins before it
    edges = sorted(float(match.group(3)) for match in map(RESET_EDGE.match, lines) if match)
    columns = {"time": args.time_column, "check": args.check_column, "instance": args.instance_column}
    try:
        rows = read_violations(args.report, columns)
    except (OSError, ValueError) as problem:
        rows = []
        problems.append(f"no violation report: {problem}")
    explained = Counter()
    latest = {}
    unexplained = []
    position = 0
    for row in sorted(rows, key=lambda row: float(row[args.time_column])):
        event = float(row[args.time_column]) * args.time_unit_ns
        check = row[args.check_column]
        instance = row[args.instance_column]
        while position < len(edges) and edges[position] <= event:
            position += 1
        since = event - edges[position - 1] if position > 0 else None
        if since is not None and since <= args.window_ns and check in args.excused_checks:
            group = (check, REGISTER_INDEX.sub("[]", instance))
            explained[group] += 1
            latest[group] = max(latest.get(group, 0.0), since)
        else:
            after = f", {since:.3f} ns after a reset edge" if since is not None else ", before any reset edge"
            unexplained.append(f"{check} {instance} at {event:.3f} ns{after}")
    if unexplained:
        problems.append(f"{len(unexplained)} timing-check violations away from a reset edge")

    # Write the verdict, with the explained rows counted by register group
    seconds = f", {args.seconds} s" if args.seconds is not None else ""
    total = len(unexplained) + sum(explained.values())
    verdict = "PASS" if not problems else "FAIL"
    report = [f"{args.name}: {verdict}, {total} timing-check violations "
              f"({sum(explained.values())} within {args.window_ns:g} ns after a reset edge){seconds}"]
    report += [f"  {line.strip()}" for line in passed[:1]]
    report += [f"  problem: {problem}" for problem in problems]
    report += [f"  unexplained: {entry}" for entry in unexplained[:20]]
    report += [f"  explained, {count} x {check} {group}, at most {latest[(check, group)]:.3f} ns after a reset edge"
               for (check, group), count in explained.most_common()]
    shown = 1 + min(len(passed), 1) + len(problems) + min(len(unexplained), 20) + SHOWN_GROUPS
    print("\n".join(report[:shown]))
    if len(report) > shown:
        where = f" in {args.out}" if not problems else ""
        print(f"  and {len(report) - shown} more register groups{where}")
    if problems:
        print(f"PHASE FAIL: {args.name}")
        return 1
    Path(args.out).write_text("\n".join(report) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
