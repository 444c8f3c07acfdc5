#!/usr/bin/env python3
"""Pins and outline of a DEF against a pin table"""

import argparse
import sys

sys.dont_write_bytecode = True
from pin_table import DefError, table_lines  # noqa: E402


def read_table(lines, where):
    table = {"pins": {}}
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "UNITS" and len(words) == 2:
            table["units"] = words[1]
        elif words[0] in ("DIEAREA", "CORE") and len(words) == 10 and words[5] == "um":
            table[words[0]] = " ".join(words[1:5]), " ".join(words[6:])
        elif words[0] == "PIN" and len(words) == 17 and words[8] == "um":
            pin = table["pins"].setdefault(words[1], {"direction": words[2], "shapes": []})
            if pin["direction"] != words[2]:
                raise DefError(f"{where}:{number}: pin {words[1]} has two directions")
            pin["shapes"].append((words[3], " ".join(words[4:8]), " ".join(words[9:13]), " ".join(words[13:])))
        else:
            raise DefError(f"{where}:{number}: cannot read '{line.strip()}'")
    if "units" not in table or "DIEAREA" not in table or not table["pins"]:
        raise DefError(f"{where}: no UNITS, DIEAREA or PIN line")
    return table


def compare(expected, found):
    differences = []
    if found["units"] != expected["units"]:
        differences.append(f"DEF units {found['units']}, expected {expected['units']}")
    for keyword, name in (("DIEAREA", "die area"), ("CORE", "core area")):
        if keyword not in expected:
            continue
        if keyword not in found:
            differences.append(f"{name}: not found in the DEF, expected {expected[keyword][0]}")
        elif found[keyword][0] != expected[keyword][0]:
            differences.append(f"{name} {found[keyword][0]} ({found[keyword][1]} um), "
                               f"expected {expected[keyword][0]} ({expected[keyword][1]} um)")

    # Pair each pin's shapes in sorted order, so that the order of ports does not count
    for name in sorted(expected["pins"].keys() | found["pins"].keys()):
        old = expected["pins"].get(name)
        new = found["pins"].get(name)
        if new is None:
            differences.append(f"{name}: missing from the DEF")
            continue
        if old is None:
            differences.append(f"{name}: added, {new['direction']} on {new['shapes'][0][0]} at {new['shapes'][0][3]}")
            continue
        if new["direction"] != old["direction"]:
            differences.append(f"{name}: direction {new['direction']}, expected {old['direction']}")
        if len(new["shapes"]) != len(old["shapes"]):
            differences.append(f"{name}: {len(new['shapes'])} shapes, expected {len(old['shapes'])}")
            continue
        for (layer, shape, shape_um, place), (old_layer, old_shape, old_shape_um, old_place) in zip(
                sorted(new["shapes"]), sorted(old["shapes"])):
            if layer != old_layer:
                differences.append(f"{name}: layer {layer}, expected {old_layer}")
            if shape != old_shape:
                differences.append(f"{name}: shape {shape} ({shape_um} um), expected {old_shape} ({old_shape_um} um)")
            if place != old_place:
                differences.append(f"{name}: place {place}, expected {old_place}")
    return differences


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--table", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    args = parser.parse_args()

    print(f"== pins and outline of {args.def_file} against {args.table}")
    try:
        with open(args.table) as handle:
            expected = read_table(handle.read().splitlines(), args.table)
        found = read_table(table_lines(args.def_file), args.def_file)
    except (OSError, ValueError, IndexError, DefError) as problem:
        print(f"PINS FAIL: {problem}")
        return 2

    differences = compare(expected, found)
    for difference in differences:
        print(f"pins: {difference}")
    areas = " and core area" if "CORE" in expected else ""
    if differences:
        print(f"PINS FAIL: {len(differences)} differences in the pins and outline of {args.def_file}")
        return 1
    print(f"PINS PASS: {len(found['pins'])} pins, die area{areas} of {args.def_file} as in {args.table}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
