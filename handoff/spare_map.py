#!/usr/bin/env python3
# Spare cell map of the final layout

import argparse
import fnmatch
import hashlib
import math
import re
import statistics
import sys
from collections import Counter

from netlist import read_liberty, outputs

LIBERTY = "/opt/pdk/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
STDCELL_LEF = "/opt/pdk/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"
SRAM_LEF = "/opt/pdk/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef"
SRAM = "RM_IHPSG13_2P_256x32_c2_bm_bist"
ROLES = ("nand", "nor", "inv", "and_or", "or_and", "mux", "xor", "buf_strong", "buf", "delay", "flop", "diode",
         "tie_low", "tie_high")
FILLERS = ("sg13g2_fill_*", "sg13g2_decap_*")
REGISTERS = ("sg13g2_*df*", "sg13g2_sdf*")
STRAP_BITS = 4
STRAP_LIMIT = 10.0


class InputError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


# Read units, components, pins and the connections of every net
def read_def(path):
    design = None
    units = None
    declared = {}
    components = {}
    ports = {}
    nets = {}
    section = None
    statement = None
    collecting = False

    def finish():
        if statement is None:
            return
        text = " ".join(statement)
        if section == "COMPONENTS":
            match = re.match(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", text)
            if not match:
                raise InputError("component without a place: " + text[:100])
            components[plain(match.group(1))] = (match.group(2), int(match.group(3)), int(match.group(4)),
                                                 match.group(5))
        elif section == "PINS":
            match = re.match(r"- (\S+) \+ NET (\S+)", text)
            if not match:
                raise InputError("pin not understood: " + text[:100])
            ports[plain(match.group(1))] = plain(match.group(2))
        else:
            words = text.split(None, 2)
            pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", words[2] if len(words) > 2 else "")
            nets[plain(words[1])] = [(plain(inst), pin) for inst, pin in pins]

    try:
        handle = open(path)
    except OSError as error:
        raise InputError("cannot read %s: %s" % (path, error))
    with handle:
        for line in handle:
            text = line.strip()
            if section is None:
                if text.startswith("DESIGN "):
                    design = text.split()[1]
                elif text.startswith("UNITS DISTANCE MICRONS"):
                    units = int(text.split()[3])
                elif text.split()[:1] in (["COMPONENTS"], ["PINS"], ["NETS"]):
                    section = text.split()[0]
                    declared[section] = int(text.split()[1])
                    statement = None
                continue
            if text == "END " + section:
                finish()
                section = None
                continue
            if text.startswith("- "):
                finish()
                statement = []
                collecting = True
            if not collecting:
                continue
            # Keep only the connections of a net, ahead of its routing
            if section == "NETS":
                statement.append(re.split(r"[+;]", text)[0])
                collecting = not re.search(r"[+;]", text)
            else:
                statement.append(text)
                collecting = not text.endswith(";")
    for name, found in (("COMPONENTS", components), ("PINS", ports), ("NETS", nets)):
        if name not in declared:
            raise InputError("no %s section" % name)
        if declared[name] != len(found):
            raise InputError("%s declares %d entries, %d read" % (name, declared[name], len(found)))
    if not design or not units:
        raise InputError("no DESIGN or UNITS DISTANCE MICRONS")
    return design, units, components, ports, nets


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def manhattan(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def percentile(values, share):
    ordered = sorted(values)
    return ordered[max(0, math.ceil(share * len(ordered)) - 1)]


# Write a table with columns as wide as their longest entry, numbers to the right
def table(out, title, header, rows):
    out.write("\n%s\n\n" % title)
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    numeric = [all(re.fullmatch(r"-?[\d.]+", str(row[index])) for row in rows) for index in range(len(header))]
    for row in [header, ["-" * width for width in widths]] + rows:
        cells = [str(cell).rjust(width) if number else str(cell).ljust(width)
                 for cell, width, number in zip(row, widths, numeric)]
        out.write("  ".join(cells).rstrip() + "\n")


def main():
    parser = argparse.ArgumentParser(description="Map the spare cells and revision straps of the final layout")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--plan", required=True, help="unit:clusters:pattern entries, as the flow's SPARE_PLAN")
    parser.add_argument("--liberty", default=LIBERTY)
    parser.add_argument("--lef", action="append", default=None)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    faults = []

    def fault(text):
        print("spare_map: FAIL " + text)
        faults.append(text)

    plan = {}
    for entry in args.plan.split():
        if not re.fullmatch(r"\w+:\d+:\S+", entry):
            print("spare_map: FAIL plan entry %s is not unit:clusters:pattern" % entry)
            return 1
        unit, count, pattern = entry.split(":")
        plan[unit] = (int(count), pattern)

    # Read the layout and the cell views
    print("spare_map: reading %s" % args.def_path)
    try:
        design, dbu, components, ports, nets = read_def(args.def_path)
    except (InputError, ValueError, IndexError) as error:
        print("spare_map: FAIL %s cannot be parsed: %s" % (args.def_path, error))
        return 1
    cells = read_liberty(args.liberty)
    sizes = read_sizes(args.lef or [STDCELL_LEF, SRAM_LEF])
    missing = sorted({master for master, _, _, _ in components.values()} - set(sizes))
    if missing:
        print("spare_map: FAIL no size for %s" % " ".join(missing))
        return 1
    pin_net = {}
    for net, pins in nets.items():
        for pin in pins:
            pin_net[pin] = net
    print("spare_map: %d components, %d nets, %d ports" % (len(components), len(nets), len(ports)))

    def box(inst):
        master, x, y, orient = components[inst]
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return x / dbu, y / dbu, x / dbu + width, y / dbu + height

    def centre(inst):
        left, bottom, right, top = box(inst)
        return (left + right) / 2, (bottom + top) / 2

    def area(inst):
        width, height = sizes[components[inst][0]]
        return width * height

    def output_pins(inst):
        cell = cells.get(components[inst][0])
        return outputs(cell) if cell else []

    def driver(net):
        for inst, pin in nets.get(net, []):
            if inst != "PIN" and pin in output_pins(inst):
                return inst, pin
        return None

    # Follow a clock net back through buffers, inverters and clock gates to a port
    def clock_port(net):
        seen = set()
        while net and net not in seen:
            seen.add(net)
            for inst, pin in nets.get(net, []):
                if inst == "PIN" and pin in ports:
                    return pin
            source = driver(net)
            if not source:
                return None
            master = components[source[0]][0]
            if "gcp" in master:
                net = pin_net.get((source[0], "CLK"))
            elif re.match(r"sg13g2_(buf|inv|clkbuf|clkinv)", master):
                net = pin_net.get((source[0], "A"))
            else:
                return None
        return None

    # Sort the spares into clusters
    name_pattern = re.compile(r"spare_(%s)_(\d+)_(%s)_(\d+)$" % ("|".join(plan), "|".join(ROLES)))
    spares = {}
    clusters = {}
    for inst in sorted(components):
        if not inst.startswith("spare_"):
            continue
        match = name_pattern.match(inst)
        if not match:
            fault("%s is not a spare name of a planned unit and role" % inst)
            continue
        unit, number, role = match.group(1), int(match.group(2)), match.group(3)
        name = "spare_%s_%d" % (unit, number)
        spares[inst] = {"cluster": name, "unit": unit, "role": role, "clock": "-", "port": "-", "reset": "-"}
        clusters.setdefault(name, {"unit": unit, "number": number, "cells": [], "port": None})["cells"].append(inst)
    if not spares:
        print("spare_map: FAIL no spare cell in %s" % args.def_path)
        return 1
    print("spare_map: %d spare and tie cells in %d clusters" % (len(spares), len(clusters)))

    # Check the connections of every spare
    for inst, spare in spares.items():
        cluster = clusters[spare["cluster"]]
        if components[inst][0] not in cells:
            fault("%s is a %s, which the Liberty lacks" % (inst, components[inst][0]))
        for pin in output_pins(inst):
            loads = [load for load in nets.get(pin_net.get((inst, pin)), []) if load != (inst, pin)]
            if spare["role"] == "flop":
                # A spare flop is stitched into a scan chain, so its output may drive scan inputs
                loads = [load for load in loads if load[1] != "SCD"]
            elif spare["role"].startswith("tie_"):
                loads = [load for load in loads if load[0] not in cluster["cells"]]
            listed = " ".join("%s/%s" % load for load in loads[:4])
            if loads and spare["role"].startswith("tie_"):
                fault("%s/%s drives %s outside its cluster" % (inst, pin, listed))
            elif loads:
                fault("%s/%s drives %s, and a spare output must be open" % (inst, pin, listed))
        if spare["role"] != "flop":
            continue
        spare["clock"] = pin_net.get((inst, "CLK"), "-")
        spare["reset"] = pin_net.get((inst, "RESET_B"), "-")
        spare["port"] = clock_port(pin_net.get((inst, "CLK"))) or "-"
        if spare["clock"] == "-" or spare["reset"] == "-":
            fault("%s has its CLK or RESET_B unconnected" % inst)
        elif spare["port"] == "-":
            fault("the clock of %s (%s) traces back to no port" % (inst, spare["clock"]))
        cluster["port"] = spare["port"]

    # Describe the clusters
    for name, cluster in clusters.items():
        places = [centre(inst) for inst in cluster["cells"]]
        cluster["centre"] = (statistics.fmean(x for x, _ in places), statistics.fmean(y for _, y in places))
        cluster["radius"] = max(manhattan(place, cluster["centre"]) for place in places)
        cluster["area"] = sum(area(inst) for inst in cluster["cells"])
        cluster["delays"] = sum(spares[inst]["role"] == "delay" for inst in cluster["cells"])
        if not any(spares[inst]["role"] == "flop" for inst in cluster["cells"]):
            fault("cluster %s has no flop" % name)
    for unit, (count, _) in plan.items():
        found = sum(cluster["unit"] == unit for cluster in clusters.values())
        if found != count:
            fault("%d clusters of %s, %d planned" % (found, unit, count))

    # Read the revision straps
    straps = []
    for bit in range(STRAP_BITS):
        pair = {}
        for level, pin in (("high", "L_HI"), ("low", "L_LO")):
            inst = "revision_strap.strap[%d].tie_%s" % (bit, level)
            if inst not in components:
                fault("no %s" % inst)
                continue
            net = pin_net.get((inst, pin))
            pair[level] = (inst, pin, net, [load for load in nets.get(net, []) if load != (inst, pin)])
        if len(pair) < 2:
            continue
        serving = [level for level in ("high", "low") if pair[level][3]]
        if len(serving) != 1:
            fault("strap bit %d has %s in service" % (bit, "both tie cells" if serving else "neither tie cell"))
            continue
        used, spare = pair[serving[0]], pair["low" if serving[0] == "high" else "high"]
        apart = manhattan(centre(used[0]), centre(spare[0]))
        if apart > STRAP_LIMIT:
            fault("the tie cells of strap bit %d stand %.2f um apart, more than %.0f um" % (bit, apart, STRAP_LIMIT))
        straps.append((bit, 1 if serving[0] == "high" else 0, used, spare, apart))

    # Measure the reach of each unit's registers and of every macro
    reach = []
    for unit, (_, pattern) in plan.items():
        centres = [(name, cluster["centre"]) for name, cluster in clusters.items() if cluster["unit"] == unit]
        registers = [inst for inst, (master, _, _, _) in components.items()
                     if matches(master, REGISTERS) and fnmatch.fnmatchcase(inst, pattern) and inst not in spares]
        if not centres or not registers:
            fault("unit %s has %d registers and %d clusters" % (unit, len(registers), len(centres)))
            continue
        distances = {inst: min(manhattan(centre(inst), place) for _, place in centres) for inst in registers}
        farthest = max(distances, key=distances.get)
        values = list(distances.values())
        reach.append((unit, len(values), len(centres), "%.1f" % statistics.median(values),
                      "%.1f" % percentile(values, 0.9), "%.1f" % distances[farthest], farthest))
    channel = [(name, cluster["centre"]) for name, cluster in clusters.items() if cluster["delays"] >= 4]
    macro_reach = []
    for inst in sorted((inst for inst, (master, _, _, _) in components.items() if master == SRAM), key=natural):
        left, bottom, right, top = box(inst)
        best = None
        for name, (x, y) in channel:
            distance = max(left - x, 0, x - right) + max(bottom - y, 0, y - top)
            if best is None or distance < best[1]:
                best = (name, distance)
        if best is None:
            fault("no cluster holds four delay cells")
            break
        macro_reach.append((inst, best[0], "%.1f" % best[1]))

    # Count the spares and the instances
    by_cell = Counter(components[inst][0] for inst, spare in spares.items() if not spare["role"].startswith("tie_"))
    ties = sum(spare["role"].startswith("tie_") for spare in spares.values())
    spare_area = sum(area(inst) for inst in spares)
    unused = [spare[0] for _, _, _, spare, _ in straps]
    fillers = sum(matches(master, FILLERS) for master, _, _, _ in components.values())
    placed = len(components) - fillers
    cell_area = sum(area(inst) for inst, (master, _, _, _) in components.items()
                    if master != SRAM and not matches(master, FILLERS))

    if faults:
        print("spare_map: FAIL %d faults, no map written" % len(faults))
        return 1

    # Write the map
    digest = hashlib.sha256(open(args.def_path, "rb").read()).hexdigest()
    with open(args.output, "w") as out:
        out.write("# Spare cell and revision strap map of %s\n" % design)
        out.write("# Generated by handoff/spare_map.py from %s\n" % args.def_path)
        out.write("# DEF sha256 %s\n" % digest)
        out.write("# Places are cell centres in um, distances are Manhattan in um. The radius of a cluster is the\n")
        out.write("# distance of its farthest cell from its centre.\n")

        rows = []
        for inst in sorted(spares, key=lambda inst: (spares[inst]["unit"], clusters[spares[inst]["cluster"]]["number"],
                                                     inst)):
            spare = spares[inst]
            x, y = centre(inst)
            rows.append((inst, components[inst][0], "%.2f" % x, "%.2f" % y, spare["cluster"], spare["unit"],
                         spare["clock"], spare["port"], spare["reset"]))
        table(out, "Spare cells", ("instance", "cell", "x", "y", "cluster", "unit", "clock net", "clock port",
                                   "reset net"), rows)

        rows = []
        for name in sorted(clusters, key=lambda name: (clusters[name]["unit"], clusters[name]["number"])):
            cluster = clusters[name]
            rows.append((name, cluster["unit"], "%.1f" % cluster["centre"][0], "%.1f" % cluster["centre"][1],
                         len(cluster["cells"]), "%.1f" % cluster["area"], cluster["port"], "%.1f" % cluster["radius"]))
        table(out, "Clusters", ("cluster", "unit", "x", "y", "cells", "area um2", "clock port", "radius"), rows)

        rows = []
        for bit, value, used, spare, apart in straps:
            used_place, spare_place = centre(used[0]), centre(spare[0])
            rows.append((bit, value, used[0], "%.2f" % used_place[0], "%.2f" % used_place[1], spare[0],
                         "%.2f" % spare_place[0], "%.2f" % spare_place[1], "%.2f" % apart, used[2],
                         ",".join("%s/%s" % load for load in used[3]),
                         "disconnect %s from %s/%s, connect it to %s/%s" % (used[2], used[0], used[1], spare[0],
                                                                            spare[1])))
        table(out, "Revision straps", ("bit", "value", "in service", "x", "y", "beside", "x", "y", "apart", "net",
                                       "loads", "change"), rows)

        table(out, "Reach of the registers to the nearest cluster of their unit",
              ("unit", "registers", "clusters", "median", "90%", "max", "register at max"), reach)
        table(out, "Reach of the memory macros to the nearest cluster with four delay cells",
              ("macro", "cluster", "distance"), macro_reach)

        rows = [(cell, count) for cell, count in sorted(by_cell.items())]
        rows += [("tie cells", ties), ("all", sum(by_cell.values()) + ties)]
        table(out, "Spare cells by cell", ("cell", "count"), rows)

        rows = [
            ("clusters", len(clusters)),
            ("spare cells", sum(by_cell.values())),
            ("tie cells", ties),
            ("spare area um2", "%.1f" % spare_area),
            ("share of the standard cell area %", "%.2f" % (100 * spare_area / cell_area)),
            ("unused strap cells", len(unused)),
            ("unused strap area um2", "%.1f" % sum(area(inst) for inst in unused)),
            ("instances", placed),
            ("instances without spares and unused strap cells", placed - len(spares) - len(unused)),
            ("filler cells not counted (%s)" % ", ".join(FILLERS), fillers),
        ]
        table(out, "Totals", ("item", "value"), rows)
    print("spare_map: %d clusters, %d spare cells, %d tie cells, %.0f um2, revision %d, map in %s" % (
        len(clusters), sum(by_cell.values()), ties, spare_area,
        sum(value << bit for bit, value, _, _, _ in straps), args.output))
    return 0


if __name__ == "__main__":
    sys.exit(main())
