#!/usr/bin/env python3
"""Pin and outline table of a DEF"""

import argparse
import shlex
import sys

# A pin shape turned by its orientation about the placement point
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (y, x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (-y, -x),
}
# Words after each pin keyword that gives no geometry
PIN_ATTRIBUTES = {"NET": 1, "SPECIAL": 0, "USE": 1, "DIRECTION": 1}
PLACEMENTS = ("FIXED", "PLACED", "COVER")


class DefError(Exception):
    pass


def statements(path):
    # Yield each statement as its words, up to the end of the pin section
    words = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            for word in line.split():
                if word == ";":
                    yield number, words
                    words = []
                else:
                    words.append(word)
            # Sections close with END and no semicolon
            if len(words) == 2 and words[0] == "END":
                if words[1] == "PINS":
                    return
                words = []
    raise DefError(f"{path}: no END PINS")


def point(words, index, where):
    # Read ( x y ) at index, and return it with the index after it
    if words[index:index + 1] != ["("] or words[index + 3:index + 4] != [")"]:
        raise DefError(f"{where}: no point at '{' '.join(words[index:index + 4])}'")
    try:
        return (int(words[index + 1]), int(words[index + 2])), index + 4
    except ValueError:
        raise DefError(f"{where}: no point at '{' '.join(words[index:index + 4])}'") from None


def read_pin(words, where):
    name = words[1]
    where = f"{where}: pin {name}"
    direction = "-"
    ports = []
    shapes = []
    index = 2
    while index < len(words):
        if words[index] != "+" or index + 1 >= len(words):
            raise DefError(f"{where}: cannot read '{' '.join(words[index:index + 6])}'")
        keyword = words[index + 1]
        index += 2
        if keyword in PIN_ATTRIBUTES:
            if keyword == "DIRECTION":
                direction = words[index]
            index += PIN_ATTRIBUTES[keyword]
        elif keyword == "PORT":
            if shapes:
                raise DefError(f"{where}: a port without placement")
        elif keyword == "LAYER":
            layer = words[index]
            index += 1
            while words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            low, index = point(words, index, where)
            high, index = point(words, index, where)
            shapes.append((layer, low, high))
        elif keyword in PLACEMENTS:
            place, index = point(words, index, where)
            orientation = words[index] if index < len(words) else ""
            if orientation not in ORIENTATIONS:
                raise DefError(f"{where}: unknown orientation '{orientation}'")
            index += 1
            if not shapes:
                raise DefError(f"{where}: a placement without a shape")
            ports.append((shapes, (keyword, place, orientation)))
            shapes = []
        else:
            raise DefError(f"{where}: cannot read '+ {keyword}'")
    if shapes or not ports:
        raise DefError(f"{where}: a shape without placement")
    return name, direction, ports


def core_area(rows):
    # Take the row height as the smallest step between row origins, since the DEF does not give the site
    heights = sorted({y for _, y, _ in rows})
    steps = [upper - lower for lower, upper in zip(heights, heights[1:])]
    if not steps or any(width is None for _, _, width in rows):
        return None
    return (min(x for x, _, _ in rows), heights[0],
            max(x + width for x, _, width in rows), heights[-1] + min(steps))


def read_def(path):
    units = None
    die = None
    rows = []
    pins = []
    declared = None
    for number, words in statements(path):
        where = f"{path}:{number}"
        if not words:
            continue
        if words[0] == "UNITS":
            units = int(words[3])
        elif words[0] == "DIEAREA":
            corners = []
            index = 1
            while index < len(words):
                corner, index = point(words, index, where)
                corners.append(corner)
            if len(corners) != 2:
                raise DefError(f"{where}: DIEAREA of {len(corners)} points, a rectangle expected")
            die = corners[0] + corners[1]
        elif words[0] == "ROW":
            # Only rows along x, whose step is the site width, give the core
            x, y = int(words[3]), int(words[4])
            count = int(words[7]) if words[6:7] == ["DO"] else 1
            across = words[8:9] == ["BY"] and words[9] == "1"
            step = int(words[11]) if words[10:11] == ["STEP"] and words[12] == "0" else None
            rows.append((x, y, count * step if across and step else None))
        elif words[0] == "PINS":
            declared = int(words[1])
        elif words[0] == "-" and declared is not None:
            try:
                pins.append(read_pin(words, where))
            except IndexError:
                raise DefError(f"{where}: pin {words[1]} ends early") from None
    if units is None or die is None or declared is None:
        raise DefError(f"{path}: no UNITS, DIEAREA or PINS")
    names = [pin[0] for pin in pins]
    if len(set(names)) != len(names):
        raise DefError(f"{path}: a pin name stands twice")
    if len(pins) != declared:
        raise DefError(f"{path}: PINS declares {declared} pins, {len(pins)} read")
    return units, die, core_area(rows) if rows else None, pins


def microns(values, units, width=0):
    # Print exactly as many decimals as the DEF unit needs
    decimals = next(digits for digits in range(7) if 10 ** digits % units == 0 or digits == 6)
    return " ".join(f"{value / units:{width}.{decimals}f}" for value in values)


def table_lines(path):
    units, die, core, pins = read_def(path)
    lines = [f"UNITS {units}",
             f"DIEAREA {' '.join(map(str, die))}  um {microns(die, units)}"]
    if core:
        lines.append(f"CORE {' '.join(map(str, core))}  um {microns(core, units)}")

    # List every shape of every port, in absolute coordinates
    for name, direction, ports in sorted(pins):
        for shapes, (status, (x, y), orientation) in ports:
            turn = ORIENTATIONS[orientation]
            for layer, low, high in shapes:
                corners = [turn(*low), turn(*high)]
                box = (x + min(corner[0] for corner in corners), y + min(corner[1] for corner in corners),
                       x + max(corner[0] for corner in corners), y + max(corner[1] for corner in corners))
                lines.append(f"PIN {name:16} {direction:6} {layer:10} {' '.join(f'{value:8}' for value in box)}  "
                             f"um {microns(box, units, 9)}  {status} {x} {y} {orientation}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--source", help="what the DEF is, for the table's first lines")
    parser.add_argument("--command", help="command that writes the table again")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    print(f"== pin table of {args.def_file}")
    try:
        lines = table_lines(args.def_file)
    except (OSError, ValueError, IndexError, DefError) as problem:
        print(f"PINS FAIL: {problem}")
        return 1
    command = args.command or shlex.join(["python3"] + sys.argv)
    header = [
        f"# Written by tests/pins/pin_table.py from {args.source or args.def_file}.",
        f"# Write it again with: {command}",
        "# Coordinates are in DEF units, then in um after 'um'. PIN lines hold: name, direction, layer,",
        "# the shape as x1 y1 x2 y2, with the orientation applied, and the placement of its port.",
    ]
    with open(args.out, "w") as handle:
        handle.write("\n".join(header + lines) + "\n")
    pins = len({line.split()[1] for line in lines if line.startswith("PIN ")})
    print(f"pin table: {pins} pins, {sum(line.startswith('PIN ') for line in lines)} shapes, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
