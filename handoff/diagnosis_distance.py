#!/usr/bin/env python3
# Distance of the diagnosis cells from their modules
#
# The diagnosis cells are the flops that the 1.1 change list adds, found by name, and the gates
# whose loads all lie in their data cones (with --changes, every cell that list adds instead).
# A cell is far when its centre lies more than the limit, in Euclidean distance, from the centroid
# of its module's registers outside the diagnosis flops (of all its registers where none are left).

import argparse
import math
import re
import statistics
import sys
from collections import Counter

from netlist import read_liberty

LIBERTY = "/opt/pdk/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"


class InputError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def module_of(name):
    return name.rsplit(".", 1)[0] if "." in name else ""


# Read the change list: cells added, cells removed, nets rerouted
def read_changes(path):
    added = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise InputError("cannot read %s: %s" % (path, error))
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] in ("added", "removed") and len(words) == 3:
            if words[0] == "added":
                added[plain(words[1])] = words[2]
        elif words[0] == "rerouted" and len(words) == 2:
            continue
        else:
            raise InputError("%s line %d not understood: %s" % (path, number, line[:80]))
    if not added:
        raise InputError("%s lists no added cell" % path)
    return added


# Read placement and connectivity from the DEF
def read_def(path):
    units = None
    rows = set()
    components = {}
    nets = []
    section = None
    statement = ""
    current = None
    try:
        handle = open(path)
    except OSError as error:
        raise InputError("cannot read %s: %s" % (path, error))
    with handle:
        for line in handle:
            text = line.strip()
            if section is None:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    units = int(text.split()[3])
                elif text.startswith("ROW "):
                    rows.add(int(text.split()[4]))
                elif text.startswith("COMPONENTS "):
                    section = "components"
                elif text.startswith("NETS "):
                    section = "nets"
                continue
            if text.startswith("END COMPONENTS") or text.startswith("END NETS"):
                section = None
                continue

            # Collect each component statement up to its semicolon
            if section == "components":
                statement += " " + text
                if not text.endswith(";"):
                    continue
                words = statement.split()
                statement = ""
                if len(words) < 3 or words[0] != "-":
                    raise InputError("component not understood: %s" % " ".join(words)[:80])
                place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)",
                                  " ".join(words))
                location = (int(place.group(2)), int(place.group(3)), place.group(4)) if place else None
                components[plain(words[1])] = (words[2], location)
                continue

            # Keep the pins of each net, which come before its first option
            if text.startswith("- "):
                words = text.split()
                current = {"name": plain(words[1]), "pins": []}
                nets.append(current)
                text = " ".join(words[2:])
            if current is None:
                continue
            cut = min([index for index in (text.find("+"), text.find(";")) if index >= 0], default=-1)
            head = text if cut < 0 else text[:cut]
            for owner, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                current["pins"].append((plain(owner), plain(pin)))
            if cut >= 0:
                current = None
    if units is None or not components or not nets:
        raise InputError("%s has no UNITS, COMPONENTS or NETS section" % path)
    heights = sorted(b - a for a, b in zip(sorted(rows), sorted(rows)[1:]) if b > a)
    if not heights:
        raise InputError("%s has no rows to take the cell height from" % path)
    return units, heights[0], components, nets


class Layout:
    def __init__(self, def_path, cells):
        self.units, self.row_height, self.components, nets = read_def(def_path)
        self.cells = cells
        self.drivers = {}
        self.loads = {}
        self.pin_nets = {}
        self.outputs = {}
        for net in nets:
            name = net["name"]
            self.loads[name] = []
            for owner, pin in net["pins"]:
                if owner == "PIN":
                    self.loads[name].append(("PIN", pin))
                    continue
                if owner not in self.components:
                    raise InputError("net %s names %s, which is not a component" % (name, owner))
                self.pin_nets.setdefault(owner, {})[pin] = name
                cell = self.cells.get(self.components[owner][0])
                if cell and not any(group.get("direction") == "output" for group in cell["pins"].values()):
                    continue
                if cell and cell["pins"].get(pin, {}).get("direction") == "output":
                    self.drivers[name] = owner
                    self.outputs.setdefault(owner, []).append(name)
                else:
                    self.loads[name].append((owner, pin))

    def master(self, name):
        return self.cells.get(self.components[name][0])

    def is_register(self, name):
        cell = self.master(name)
        return bool(cell and (cell["sequential"] or cell["gate"]))

    def is_logic(self, name):
        cell = self.master(name)
        return bool(cell and not cell["sequential"] and not cell["gate"] and
                    any(pin.get("direction") == "output" for pin in cell["pins"].values()))

    # Take the data inputs of a register, leaving out clock, scan and asynchronous pins
    def data_inputs(self, name):
        cell = self.master(name)
        pins = [pin for pin, group in cell["pins"].items() if group.get("nextstate_type") == "data"]
        if not pins:
            pins = [cell["sequential"].get("data_in") or "D"]
        return [self.pin_nets[name][pin] for pin in pins if pin in self.pin_nets.get(name, {})]

    def input_nets(self, name):
        cell = self.master(name)
        return [net for pin, net in self.pin_nets.get(name, {}).items()
                if cell["pins"].get(pin, {}).get("direction") == "input"]

    def centre(self, name):
        master, location = self.components[name]
        if location is None:
            raise InputError("%s is not placed" % name)
        x, y, orient = location
        height = self.row_height / self.units
        width = float(self.cells[master]["area"]) / height
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return x / self.units + width / 2, y / self.units + height / 2


# Grow the fan-in cones of the registers by every cell whose loads all lie in the set
def exclusive_cones(layout, registers):
    members = set(registers)
    queue = [layout.drivers[net] for register in registers for net in layout.data_inputs(register)
             if net in layout.drivers]
    while queue:
        name = queue.pop()
        if name in members or not layout.is_logic(name):
            continue
        loads = [owner for net in layout.outputs.get(name, []) for owner, _ in layout.loads[net]]
        if not loads or any(owner not in members for owner in loads):
            continue
        members.add(name)
        queue.extend(layout.drivers[net] for net in layout.input_nets(name) if net in layout.drivers)
    return members


# Find the registers, macros and ports that each cell reaches forward through logic
def reached_ends(layout, start, memo):
    stack = [(start, False)]
    open_cells = set()
    while stack:
        name, expanded = stack.pop()
        if name in memo or (not expanded and name in open_cells):
            continue
        loads = [load for net in layout.outputs.get(name, []) for load in layout.loads[net]]
        if not expanded:
            open_cells.add(name)
            stack.append((name, True))
            stack.extend((owner, False) for owner, _ in loads
                         if owner != "PIN" and owner not in memo and layout.is_logic(owner))
            continue
        ends = set()
        for owner, pin in loads:
            if owner == "PIN":
                ends.add(("port", pin))
            elif layout.is_logic(owner):
                ends |= memo.get(owner, set())
            else:
                ends.add(("cell", owner))
        memo[name] = ends
        open_cells.discard(name)
    return memo[start]


def percentile(values, fraction):
    ordered = sorted(values)
    return ordered[max(0, math.ceil(fraction * len(ordered)) - 1)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--changes")
    parser.add_argument("--names-from", required=True)
    parser.add_argument("--liberty", default=LIBERTY)
    parser.add_argument("--limit-um", type=float, default=50.0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the inputs
    try:
        cells = read_liberty(args.liberty)
    except (OSError, ValueError) as error:
        print("diagnosis_distance: FAIL cannot read %s: %s" % (args.liberty, error))
        return 1
    if not cells:
        print("diagnosis_distance: FAIL no cell in %s" % args.liberty)
        return 1
    try:
        listed = read_changes(args.names_from)
        print("diagnosis_distance: reading %s" % args.def_path)
        layout = Layout(args.def_path, cells)
        added = read_changes(args.changes) if args.changes else None
    except InputError as error:
        print("diagnosis_distance: FAIL " + str(error))
        return 1
    macros = sorted({master for master, _ in layout.components.values() if master not in cells})
    print("diagnosis_distance: %d components, %d nets, cell height %.2f um, macros %s" % (
        len(layout.components), len(layout.loads), layout.row_height / layout.units,
        " ".join(macros) or "none"))

    # Take the diagnosis registers by the names of the added flops
    flop_names = sorted(name for name, master in listed.items()
                        if master in cells and (cells[master]["sequential"] or cells[master]["gate"]))
    registers = [name for name in flop_names if name in layout.components and layout.is_register(name)]
    missing = [name for name in flop_names if name not in registers]
    print("diagnosis_distance: %d of %d added flops of %s are registers of the layout" % (
        len(registers), len(flop_names), args.names_from))
    for name in missing[:10]:
        print("diagnosis_distance: not a register of the layout: %s" % name)

    # Collect the cells to measure
    if added is not None:
        absent = [name for name in added if name not in layout.components]
        if absent:
            print("diagnosis_distance: FAIL %d added cells of %s are not in the layout, such as %s" % (
                len(absent), args.changes, absent[0]))
            return 1
        members = set(added)
        basis = "the cells that %s adds" % args.changes
    else:
        members = exclusive_cones(layout, registers)
        basis = "the %d registers named in %s and the logic that feeds only their data inputs" % (
            len(registers), args.names_from)
    if not members:
        print("diagnosis_distance: FAIL no diagnosis cell found in %s" % args.def_path)
        return 1
    unknown = sorted(name for name in members if layout.master(name) is None)
    if unknown:
        print("diagnosis_distance: FAIL %s has master %s, which is not in the cell library" % (
            unknown[0], layout.components[unknown[0]][0]))
        return 1
    print("diagnosis_distance: %d cells, %d of them registers" % (
        len(members), sum(1 for name in members if layout.is_register(name))))

    # Give each cell the module of the registers it feeds, by majority
    memo = {}
    homes = {}
    unassigned = []
    for name in sorted(members):
        if not layout.is_logic(name):
            homes[name] = module_of(name)
            continue
        ends = reached_ends(layout, name, memo)
        votes = Counter(module_of(owner) for kind, owner in ends
                        if kind == "cell" and layout.is_register(owner))
        if not votes:
            votes = Counter(module_of(owner) if kind == "cell" else "" for kind, owner in ends)
        if not votes:
            unassigned.append(name)
            continue
        homes[name] = min(votes, key=lambda module: (-votes[module], module))
    if unassigned:
        print("diagnosis_distance: %d cells drive nothing and have no module, such as %s" % (
            len(unassigned), unassigned[0]))

    # Place each module at the centroid of its other registers, or of all of them
    diagnosis = set(registers)
    by_module = {}
    for name in layout.components:
        if layout.is_register(name) and layout.components[name][1] is not None:
            by_module.setdefault(module_of(name), []).append(name)
    places = {}
    for module in sorted(set(homes.values())):
        scope = module
        while True:
            own = by_module.get(scope, [])
            others = [name for name in own if name not in diagnosis]
            chosen = others or own
            if chosen or scope == "":
                break
            scope = module_of(scope)
        if not chosen:
            print("diagnosis_distance: FAIL module %s and its parents hold no register" % module)
            return 1
        centres = [layout.centre(name) for name in chosen]
        places[module] = (sum(x for x, _ in centres) / len(centres), sum(y for _, y in centres) / len(centres),
                          len(chosen), "other" if others else "all", scope)

    # Measure each cell from its module's place
    distances = {}
    try:
        for name, module in homes.items():
            x, y = layout.centre(name)
            place = places[module]
            distances[name] = math.hypot(x - place[0], y - place[1])
    except InputError as error:
        print("diagnosis_distance: FAIL " + str(error))
        return 1
    values = list(distances.values())
    far = sorted((name for name in distances if distances[name] > args.limit_um),
                 key=lambda name: -distances[name])
    median = statistics.median(values)
    tenth = percentile(values, 0.9)

    # Write the report
    rows = []
    for module in sorted(places):
        own = [distances[name] for name in distances if homes[name] == module]
        place = places[module]
        rows.append((module or "(top)", "%.1f %.1f" % place[:2],
                     "%d %s%s" % (place[2], place[3], "" if place[4] == module else " of " + (place[4] or "top")),
                     str(len(own)), str(sum(1 for value in own if value > args.limit_um)),
                     "%.1f" % statistics.median(own), "%.1f" % percentile(own, 0.9), "%.1f" % max(own)))
    header = ("module", "place (um)", "registers", "cells", "far", "median", "p90", "max")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    summary = "diagnosis_distance: %d of %d cells more than %g um from their module" % (
        len(far), len(values), args.limit_um)
    with open(args.out, "w") as report:
        report.write("# written by handoff/diagnosis_distance.py from %s%s, register names from %s\n" % (
            args.def_path, " and " + args.changes if args.changes else "", args.names_from))
        report.write("# cells: %s\n" % basis)
        report.write("# distance: Euclidean, cell centre to the centroid of the module's registers outside "
                     "the diagnosis set (of all of them where there are none)\n\n")
        report.write(summary + "\n")
        report.write("median %.1f um, 90th percentile %.1f um, maximum %.1f um\n" % (median, tenth, max(values)))
        if unassigned:
            report.write("%d cells drive nothing and are not measured: %s\n" % (
                len(unassigned), " ".join(unassigned)))
        if missing:
            report.write("%d added flops are not registers of the layout: %s\n" % (
                len(missing), " ".join(missing)))
        report.write("\n")
        for row in [header] + rows:
            report.write("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() + "\n")
        report.write("\ncells more than %g um from their module\n" % args.limit_um)
        for name in far:
            report.write("%-60s %-20s %-34s %7.1f\n" % (name, layout.components[name][0], homes[name] or "(top)",
                                                       distances[name]))
    for row in rows:
        print("diagnosis_distance: %s: %s of %s cells far, median %s um" % (row[0], row[4], row[3], row[5]))
    print("diagnosis_distance: median %.1f um, 90th percentile %.1f um, report %s" % (median, tenth, args.out))
    print(summary)
    return 0


if __name__ == "__main__":
    sys.exit(main())
