#!/usr/bin/env python3
"""SDF with late wires into named instance pins."""

import argparse
import re
import sys
from pathlib import Path

INTERCONNECT = re.compile(r"^(\s*)\(INTERCONNECT (\S+) (\S+) (\([^)]*\)) (\([^)]*\))\)\s*$")
TRIPLE = re.compile(r"^\(([-0-9.]*):([-0-9.]*):([-0-9.]*)\)$")


def plain(name):
    # Drop the escapes that SDF puts before the special characters of a netlist name
    return re.sub(r"\\(.)", r"\1", name)


def later(value, delay_ns):
    # Add the delay to every given part of a rise or fall triple
    match = TRIPLE.match(value)
    if not match:
        raise ValueError(f"unparsed delay {value}")
    parts = [f"{float(part) + delay_ns:.4f}" if part else "" for part in match.groups()]
    return "(" + ":".join(parts) + ")"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdf", required=True)
    parser.add_argument("--wire", action="append", required=True, metavar="INSTANCE/PIN=NS",
                        help="netlist name of the instance, or its start up to the cell suffix that begins with $, "
                             "its input pin and the delay to add")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = Path(args.sdf).read_text().splitlines(keepends=True)
    for wire in args.wire:
        target, _, delay = wire.rpartition("=")
        instance_name, _, pin_name = target.rpartition("/")
        delay_ns = float(delay)

        # Find the one wire that ends at the pin
        matches = []
        for number, line in enumerate(lines):
            match = INTERCONNECT.match(line)
            if not match:
                continue
            instance, _, pin = plain(match.group(3)).rpartition("/")
            if pin == pin_name and (instance == instance_name or instance.startswith(instance_name + "$")):
                matches.append((number, match))
        if len(matches) != 1:
            print(f"sdf: {len(matches)} wires end at {target} in {args.sdf}, expected exactly 1")
            return 1

        # Make that wire late by the same amount for rise and fall
        number, match = matches[0]
        indent, source, sink, rise, fall = match.groups()
        lines[number] = (f"{indent}(INTERCONNECT {source} {sink} {later(rise, delay_ns)} "
                         f"{later(fall, delay_ns)})\n")
        print(f"sdf: the wire from {plain(source)} to {plain(sink)} is {delay_ns:g} ns late")
    Path(args.out).write_text("".join(lines))
    print(f"sdf: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
