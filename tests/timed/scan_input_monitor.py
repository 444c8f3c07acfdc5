#!/usr/bin/env python3
"""Write a monitor of the scan inputs that a lockup latch drives, for the timed bench runs."""

import argparse
import re
from pathlib import Path

# The cell models check the scan input of a scan flop whatever its scan enable holds, and a lockup
# latch passes bits of another clock, so these inputs change at any phase of the flop's own clock.
WINDOW_NS = 1.0


def flops_after_lockups(chains):
    # Take each flop that follows a lockup latch in the chain list
    names = []
    after_lockup = False
    for line in Path(chains).read_text().splitlines():
        if line.startswith("chain "):
            after_lockup = False
        elif "(lockup)" in line:
            after_lockup = True
        else:
            match = re.match(r"^\s*\d+\s+\S+\s+(\S+)$", line)
            if match and after_lockup:
                names.append(match.group(1))
                after_lockup = False
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--scope", required=True, help="hierarchical name of the netlist instance")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    names = flops_after_lockups(args.chains)
    if not names:
        raise SystemExit(f"scan_input_monitor: no flop follows a lockup latch in {args.chains}")
    lines = ["// Scan inputs behind lockup latches, written by tests/timed/scan_input_monitor.py", "",
             "`timescale 1ns / 1ps", "", "module scan_input_monitor;", ""]
    for index, name in enumerate(names):
        cell = f"{args.scope}.\\{name} "
        lines += [
            f"  // {name}",
            f"  realtime change_{index} = -100.0;",
            f"  realtime edge_{index} = -100.0;",
            f"  always @({cell}.SCD) begin",
            f"    change_{index} = $realtime;",
            f"    if ({cell}.SCE !== 1'b1 && change_{index} - edge_{index} < {WINDOW_NS})",
            f"      $display(\"timed: scan input of %s changed with scan enable low at %0.3f ns\", \"{name}\", change_{index});",
            "  end",
            f"  always @(posedge {cell}.CLK) begin",
            f"    edge_{index} = $realtime;",
            f"    if ({cell}.SCE !== 1'b1 && edge_{index} - change_{index} < {WINDOW_NS})",
            f"      $display(\"timed: scan input of %s changed with scan enable low at %0.3f ns\", \"{name}\", change_{index});",
            "  end",
            ""]
    lines += ["endmodule", ""]
    Path(args.out).write_text("\n".join(lines))
    print(f"scan_input_monitor: {len(names)} scan inputs behind lockup latches: {' '.join(names)}")


if __name__ == "__main__":
    main()
