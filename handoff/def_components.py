#!/usr/bin/env python3
# Component comparison of two layouts

import argparse
import re
import sys
import time
from fractions import Fraction

KINDS = ("added", "removed", "moved", "resized", "reoriented", "status")
STATUSES = ("PLACED", "FIXED", "COVER", "UNPLACED")
ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
TOKEN = re.compile(r'"[^"]*"|[^\s;]+|;')
EXAMPLES = 10


class DefError(Exception):
    pass


def integer(token, number):
    if not re.fullmatch(r"-?\d+", token):
        raise DefError("line %d: %s is not an integer" % (number, token))
    return int(token)


# Take one component statement apart: name, cell, status, place and orientation
def parse_component(tokens, number):
    if len(tokens) < 4 or tokens[0] != "-" or tokens[-1] != ";":
        raise DefError("line %d: not a component statement" % number)
    name, cell = tokens[1], tokens[2]
    status, place, orient = "UNPLACED", None, None
    position = 3
    while tokens[position] != ";":
        if tokens[position] != "+" or position + 1 >= len(tokens):
            raise DefError("line %d: %s where + was expected in %s" % (number, tokens[position], name))
        keyword = tokens[position + 1]
        position += 2
        if keyword in ("PLACED", "FIXED", "COVER"):
            group = tokens[position:position + 5]
            if len(group) < 5 or group[0] != "(" or group[3] != ")" or group[4] not in ORIENTS:
                raise DefError("line %d: bad placement of %s" % (number, name))
            status = keyword
            place = (integer(group[1], number), integer(group[2], number))
            orient = group[4]
            position += 5
        elif keyword == "UNPLACED":
            status = keyword
        elif keyword in ("SOURCE", "WEIGHT", "EEQMASTER", "REGION", "MASKSHIFT"):
            position += 1
        elif keyword in ("HALO", "ROUTEHALO", "PROPERTY"):
            while tokens[position] not in ("+", ";"):
                position += 1
        else:
            raise DefError("line %d: unknown keyword %s in %s" % (number, keyword, name))
        if position >= len(tokens):
            raise DefError("line %d: statement of %s ends early" % (number, name))
    if position != len(tokens) - 1:
        raise DefError("line %d: text after the end of %s" % (number, name))
    return name, (cell, status, place, orient)


# Read the units and the COMPONENTS section, and refuse anything else in that section
def read_components(path):
    units = None
    declared = None
    components = {}
    statement = []
    start = 0
    inside = False
    finished = False
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not inside:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = integer(words[3], number)
                elif words[:1] == ["COMPONENTS"]:
                    if declared is not None:
                        raise DefError("line %d: a second COMPONENTS section" % number)
                    if len(words) != 3 or words[2] != ";":
                        raise DefError("line %d: bad COMPONENTS header" % number)
                    declared = integer(words[1], number)
                    inside = True
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                if statement:
                    raise DefError("line %d: statement from line %d is not closed" % (number, start))
                inside = False
                finished = True
                continue
            if not statement and (not words or words[0].startswith("#")):
                continue
            if not statement:
                if words[0] != "-":
                    raise DefError("line %d: cannot parse %s" % (number, line.strip()))
                start = number
            statement.extend(TOKEN.findall(line))
            if statement[-1] == ";":
                name, entry = parse_component(statement, start)
                if name in components:
                    raise DefError("line %d: component %s appears twice" % (start, name))
                components[name] = entry
                statement = []
    if units is None:
        raise DefError("no UNITS DISTANCE MICRONS line")
    if declared is None:
        raise DefError("no COMPONENTS section")
    if not finished:
        raise DefError("no END COMPONENTS")
    if len(components) != declared:
        raise DefError("COMPONENTS declares %d, the section holds %d" % (declared, len(components)))
    return units, components


def microns(place, units):
    return None if place is None else (Fraction(place[0], units), Fraction(place[1], units))


def describe(entry, units):
    cell, status, place, orient = entry
    where = "unplaced" if place is None else "(%g %g) %s" % (float(place[0] / units), float(place[1] / units),
                                                            orient)
    return "%s %s %s" % (cell, status, where)


# Sort each component that differs into its kinds
def compare(start, final):
    (start_units, start_components), (final_units, final_components) = start, final
    found = {kind: [] for kind in KINDS}
    for name in sorted(set(start_components) | set(final_components)):
        before = start_components.get(name)
        after = final_components.get(name)
        if before is None:
            found["added"].append((name, "final " + describe(after, final_units)))
            continue
        if after is None:
            found["removed"].append((name, "start " + describe(before, start_units)))
            continue
        change = "start %s, final %s" % (describe(before, start_units), describe(after, final_units))
        if before[0] != after[0]:
            found["resized"].append((name, change))
        if before[1] != after[1]:
            found["status"].append((name, change))
        if microns(before[2], start_units) != microns(after[2], final_units):
            found["moved"].append((name, change))
        if before[3] != after[3]:
            found["reoriented"].append((name, change))
    return found


def main():
    parser = argparse.ArgumentParser(description="Compare the COMPONENTS of a start and a final DEF, fill included")
    parser.add_argument("start", help="DEF before the change")
    parser.add_argument("final", help="DEF after the change")
    args = parser.parse_args()

    # Read both layouts
    read = []
    for label, path in (("start", args.start), ("final", args.final)):
        print("def_components: reading %s %s" % (label, path), flush=True)
        began = time.time()
        try:
            units, components = read_components(path)
        except (OSError, DefError) as error:
            print("def_components: FAIL %s cannot be read: %s" % (path, error))
            return 1
        cells = {entry[0] for entry in components.values()}
        print("def_components: %s has %d components of %d cells, %d units per um, read in %.1f s"
              % (label, len(components), len(cells), units, time.time() - began), flush=True)
        read.append((units, components))

    # Compare and tabulate
    found = compare(*read)
    differing = {name for entries in found.values() for name, _ in entries}
    print()
    print("%-11s %8s  %s" % ("kind", "count", "examples"))
    for kind in KINDS:
        names = " ".join(name for name, _ in found[kind][:3])
        print(("%-11s %8d  %s" % (kind, len(found[kind]), names)).rstrip())
    print()
    for kind in KINDS:
        for name, change in found[kind][:EXAMPLES]:
            print("%s %s: %s" % (kind, name, change))
        if len(found[kind]) > EXAMPLES:
            print("%s: %d more" % (kind, len(found[kind]) - EXAMPLES))
    if differing:
        kinds = ", ".join("%s %d" % (kind, len(found[kind])) for kind in KINDS if found[kind])
        print("def_components: FAIL %d components differ (%s)" % (len(differing), kinds))
        return 1
    print("def_components: PASS the %d components are the same in both layouts" % len(read[0][1]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
