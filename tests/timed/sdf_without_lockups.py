#!/usr/bin/env python3
"""SDF without the lockup latches."""

import argparse
import sys
from pathlib import Path


def lockup_names(path):
    names = set()
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) >= 3 and words[0] == "-":
            names.add(words[2])
    return names


def instance_of(pin):
    # Take the instance part of an SDF pin path and drop the escapes of its name
    if "/" not in pin:
        return None
    return pin.rsplit("/", 1)[0].replace("\\", "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--sdf", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the lockup latches of the chain description
    names = lockup_names(args.chains)
    if not names:
        print(f"sdf: no lockup latch in {args.chains}")
        return 1
    print(f"sdf: dropping {len(names)} lockup latches: {' '.join(sorted(names))}")

    # Copy the SDF without the latches' cells and the wires to and from their pins
    kept = []
    cell = []
    dropped_cells = set()
    dropped_wires = 0
    for line in Path(args.sdf).read_text().splitlines(keepends=True):
        if line.startswith(" (CELL"):
            cell = [line]
            continue
        if not cell:
            kept.append(line)
            continue
        words = line.split()
        if words[:1] == ["(INTERCONNECT"] and len(words) >= 3:
            if instance_of(words[1]) in names or instance_of(words[2]) in names:
                dropped_wires += 1
                continue
        cell.append(line)
        if line.rstrip() != " )":
            continue
        instance = [word for text in cell[:4] if text.split()[:1] == ["(INSTANCE"] for word in text.split()[1:]]
        name = instance[0].rstrip(")").replace("\\", "") if instance else ""
        if name in names:
            dropped_cells.add(name)
        else:
            kept.extend(cell)
        cell = []
    if cell:
        print(f"sdf: {args.sdf} ends inside a cell")
        return 1

    # Check that every latch was found
    missing = names - dropped_cells
    if missing:
        print(f"sdf: no cell in {args.sdf} for {' '.join(sorted(missing))}")
        return 1
    Path(args.out).write_text("".join(kept))
    print(f"sdf: wrote {args.out} without {len(dropped_cells)} cells and {dropped_wires} wires")
    return 0


if __name__ == "__main__":
    sys.exit(main())
