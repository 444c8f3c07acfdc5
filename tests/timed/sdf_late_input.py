#!/usr/bin/env python3
"""SDF with a late input port."""

import argparse
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdf", required=True)
    parser.add_argument("--port", required=True)
    parser.add_argument("--delay-ns", type=float, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Give every wire from the port the same rise and fall delay at both ends of the triple
    delay = f"({args.delay_ns:.4f}::{args.delay_ns:.4f})"
    lines = []
    changed = []
    for line in Path(args.sdf).read_text().splitlines(keepends=True):
        words = line.split()
        if words[:2] == ["(INTERCONNECT", args.port] and len(words) >= 5:
            indent = line[:len(line) - len(line.lstrip())]
            line = f"{indent}(INTERCONNECT {args.port} {words[2]} {delay} {delay})\n"
            changed.append(words[2])
        lines.append(line)

    # Stop if the port has no wire in the SDF, because the copy would then equal the original
    if not changed:
        print(f"sdf: no wire from port {args.port} in {args.sdf}")
        return 1
    Path(args.out).write_text("".join(lines))
    print(f"sdf: wrote {args.out} with {args.delay_ns:g} ns from {args.port} to {', '.join(changed)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
