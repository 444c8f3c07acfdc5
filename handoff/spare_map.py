#!/usr/bin/env python3
# Spare cell map of the final layout

import argparse
import fnmatch
import hashlib
import io
import math
import re
import statistics
import sys
import textwrap
from collections import Counter

from netlist import follower, inputs, outputs, read_liberty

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
CORE_RESET = "rst_n"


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
    directions = {}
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
            direction = re.search(r"\+ DIRECTION (\w+)", text)
            directions[plain(match.group(1))] = direction.group(1) if direction else "INOUT"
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

    # Refuse a pin that two nets claim, as a careless edit of the connections leaves it
    owner = {}
    for net, pins in nets.items():
        for pin in pins:
            if pin[0] != "PIN" and owner.setdefault(pin, net) != net:
                raise InputError("pin %s/%s is on nets %s and %s" % (pin[0], pin[1], owner[pin], net))
    return design, units, components, ports, directions, nets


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


# Read a table back by the spans of its rule line; give None for a table that is missing or garbled
def read_table(lines, title):
    if title not in lines:
        return None
    start = lines.index(title) + 2
    if start + 1 >= len(lines):
        return None
    spans = [match.span() for match in re.finditer(r"-+", lines[start + 1])]
    if not spans or lines[start + 1].replace("-", "").strip():
        return None
    spans[-1] = (spans[-1][0], None)

    def split(line):
        gaps = [line[end:spans[index + 1][0]] for index, (_, end) in enumerate(spans[:-1])]
        if any(gap.strip() for gap in gaps):
            return None
        return [line[begin:end].strip() for begin, end in spans]

    header = split(lines[start])
    rows = []
    for line in lines[start + 2:]:
        if not line.strip():
            break
        row = split(line)
        if row is None or len(row) != len(header):
            return None
        rows.append(row)
    return header, rows


def role_counts(names, spares):
    counts = Counter(spares[inst]["role"] for inst in names)
    return ", ".join(role if counts[role] == 1 else "%s %d" % (role, counts[role]) for role in ROLES if counts[role])


def main():
    parser = argparse.ArgumentParser(description="Map the spare cells and revision straps of the final layout")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--plan", required=True, help="unit:clusters:pattern entries, as the flow's SPARE_PLAN")
    parser.add_argument("--in-use", default="", help="spare cells a metal change has put in service")
    parser.add_argument("--liberty", default=LIBERTY)
    parser.add_argument("--lef", action="append", default=None)
    target = parser.add_mutually_exclusive_group(required=True)
    target.add_argument("--output", help="map to write")
    target.add_argument("--check", help="map to compare with the layout")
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
        design, dbu, components, ports, directions, nets = read_def(args.def_path)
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

    def cell_of(inst):
        return cells.get(components[inst][0])

    def output_pins(inst):
        cell = cell_of(inst)
        return outputs(cell) if cell else []

    def driver(net):
        for inst, pin in nets.get(net, []):
            if inst != "PIN" and pin in output_pins(inst):
                return inst, pin
        return None

    def others(inst, pin):
        return [other for other in nets.get(pin_net.get((inst, pin)), []) if other != (inst, pin)]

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

    # Follow a net back through buffers and inverters to the input port or cell that drives it
    def source(net):
        inverted = False
        seen = set()
        while net and net not in seen:
            seen.add(net)
            for inst, pin in nets.get(net, []):
                if inst == "PIN" and directions.get(pin) == "INPUT":
                    return "port", pin, inverted
            found = driver(net)
            if not found:
                return None, net, inverted
            step = follower(cell_of(found[0]))
            if not step:
                return "cell", found, inverted
            net = pin_net.get((found[0], step[0]))
            inverted ^= step[1]
        return None, net, inverted

    def constant(inst, pin):
        function = cell_of(inst)["pins"][pin].get("function", "").strip("() ")
        return function if function in ("0", "1") else None

    # Tell whether the asynchronous clear of a register comes straight from the core reset pin
    def cleared_by_core(inst):
        sequential = cell_of(inst)["sequential"] or {}
        for pin in re.findall(r"[A-Za-z_]\w*", sequential.get("clear", "")):
            if source(pin_net.get((inst, pin)))[:2] == ("port", CORE_RESET):
                return True
        return False

    # Name the source of a reset net: a tie cell, the core reset, or another reset pin or cell
    def reset_source(net):
        kind, found, inverted = source(net)
        if kind is None:
            return "undriven (%s)" % found
        if kind == "port":
            name = "%s pin, not synchronized" % found if found == CORE_RESET else found
        else:
            inst, pin = found
            value = constant(inst, pin)
            if value:
                return "tie-high, no reset" if (value == "1") != inverted else "tie-low, held in reset"
            if cell_of(inst)["sequential"]:
                name = "core reset" if cleared_by_core(inst) else "register %s" % inst
            else:
                # The synchronizer's scan bypass gate joins the release stage with the pin itself
                fanin = [source(pin_net.get((inst, pin))) for pin in inputs(cell_of(inst))]
                from_pin = any(kind == "port" and name == CORE_RESET for kind, name, _ in fanin)
                from_stage = any(kind == "cell" and cell_of(name[0])["sequential"] and cleared_by_core(name[0])
                                 for kind, name, _ in fanin)
                pins = sorted({name for kind, name, _ in fanin if kind == "port"})
                if from_pin and from_stage:
                    name = "core reset"
                elif pins:
                    name = "%s through %s" % (" ".join(pins), inst)
                else:
                    name = "logic %s" % inst
        return name + ", inverted" if inverted else name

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
        spares[inst] = {"cluster": name, "unit": unit, "role": role, "clock": "-", "port": "-", "reset": "-",
                        "source": "-", "links": {}}
        clusters.setdefault(name, {"unit": unit, "number": number, "cells": [], "port": None,
                                   "resets": []})["cells"].append(inst)
    if not spares:
        print("spare_map: FAIL no spare cell in %s" % args.def_path)
        return 1
    print("spare_map: %d spare and tie cells in %d clusters" % (len(spares), len(clusters)))

    def on_cluster_tie(inst, pin):
        found = driver(pin_net.get((inst, pin)))
        return bool(found) and found[0] in clusters[spares[inst]["cluster"]]["cells"] and \
            spares[found[0]]["role"].startswith("tie_")

    # Check the connections of every spare
    for inst, spare in spares.items():
        if components[inst][0] not in cells:
            fault("%s is a %s, which the Liberty lacks" % (inst, components[inst][0]))
            continue
        for pin in output_pins(inst):
            rivals = [other for other in others(inst, pin)
                      if (other[0] == "PIN" and directions.get(other[1]) != "OUTPUT")
                      or (other[0] != "PIN" and other[1] in output_pins(other[0]))]
            if rivals:
                fault("%s/%s drives %s, which %s also drives" % (
                    inst, pin, pin_net[(inst, pin)], " ".join("%s/%s" % other for other in rivals)))
        if spare["role"] != "flop":
            continue
        spare["clock"] = pin_net.get((inst, "CLK"), "-")
        spare["reset"] = pin_net.get((inst, "RESET_B"), "-")
        spare["port"] = clock_port(pin_net.get((inst, "CLK"))) or "-"
        if spare["clock"] == "-" or spare["reset"] == "-":
            fault("%s has its CLK or RESET_B unconnected" % inst)
            continue
        if spare["port"] == "-":
            fault("the clock of %s (%s) traces back to no port" % (inst, spare["clock"]))
        clusters[spare["cluster"]]["port"] = spare["port"]
        spare["source"] = reset_source(spare["reset"])
        clusters[spare["cluster"]]["resets"].append(spare["source"])
        if spare["source"].startswith(("undriven", "tie-low")) or spare["source"].endswith("inverted"):
            fault("the reset of %s (%s) is %s" % (inst, spare["reset"], spare["source"]))

    # Follow a flop's output through the buffers and delay cells that hold repair puts on a scan
    # connection, and tell whether it ends on scan inputs alone
    def scan_only(inst, pin, seen=None):
        seen = seen if seen is not None else set()
        for other, other_pin in others(inst, pin):
            master = components.get(other, ("",))[0]
            if other_pin == "SCD":
                continue
            if other not in spares and other not in seen and other_pin == "A" and \
                    re.match(r"sg13g2_(buf|dlygate)", master):
                seen.add(other)
                if not all(scan_only(other, out, seen) for out in output_pins(other)):
                    return False
                continue
            return False
        return True

    # Find the spares in service: an input off its cluster's tie cells, or an output with a load.
    # A spare flop's scan input, scan enable, clock and reset, and its output into scan inputs,
    # are its idle state.
    for inst, spare in spares.items():
        cell = cell_of(inst)
        if not cell or spare["role"].startswith("tie_"):
            continue
        flop = spare["role"] == "flop"
        for pin in ["D"] if flop else inputs(cell):
            if others(inst, pin) and not on_cluster_tie(inst, pin):
                spare["links"][pin] = pin_net[(inst, pin)]
        for pin in outputs(cell):
            if others(inst, pin) and not (flop and scan_only(inst, pin)):
                spare["links"][pin] = pin_net[(inst, pin)]

    # Count a tie cell in service where it reaches a cell that is no spare
    for inst, spare in spares.items():
        if not spare["role"].startswith("tie_") or not cell_of(inst):
            continue
        for pin in outputs(cell_of(inst)):
            if [other for other in others(inst, pin) if other[0] not in spares]:
                spare["links"][pin] = pin_net[(inst, pin)]

    # Compare the spares in service with those the metal change declares
    used = sorted((inst for inst, spare in spares.items() if spare["links"]), key=natural)
    declared = args.in_use.split()
    for inst in used:
        if inst not in declared:
            fault("%s is in service (%s) but not declared in use, which %s" % (
                inst, " ".join("%s=%s" % link for link in sorted(spares[inst]["links"].items())),
                "is %s" % " ".join(declared) if declared else "no spare is"))
    for inst in declared:
        if inst not in spares:
            fault("%s is declared in use but is no spare cell" % inst)
        elif inst not in used:
            fault("%s is declared in use but is free" % inst)
    print("spare_map: %d spare and tie cells in service" % len(used))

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
        in_service, spare = pair[serving[0]], pair["low" if serving[0] == "high" else "high"]
        apart = manhattan(centre(in_service[0]), centre(spare[0]))
        if apart > STRAP_LIMIT:
            fault("the tie cells of strap bit %d stand %.2f um apart, more than %.0f um" % (bit, apart, STRAP_LIMIT))
        straps.append((bit, 1 if serving[0] == "high" else 0, in_service, spare, apart))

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
    used_by_cell = Counter(components[inst][0] for inst in used if not spares[inst]["role"].startswith("tie_"))
    ties = sum(spare["role"].startswith("tie_") for spare in spares.values())
    used_ties = sum(spares[inst]["role"].startswith("tie_") for inst in used)
    flops = [inst for inst, spare in spares.items() if spare["role"] == "flop"]
    core_flops = [inst for inst in flops if spares[inst]["source"] == "core reset"]
    spare_area = sum(area(inst) for inst in spares)
    unused = [spare[0] for _, _, _, spare, _ in straps]
    fillers = sum(matches(master, FILLERS) for master, _, _, _ in components.values())
    placed = len(components) - fillers
    cell_area = sum(area(inst) for inst, (master, _, _, _) in components.items()
                    if master != SRAM and not matches(master, FILLERS))

    if faults:
        print("spare_map: FAIL %d faults, %s" % (len(faults), "map not checked" if args.check else "no map written"))
        return 1

    # Write the map
    digest = hashlib.sha256(open(args.def_path, "rb").read()).hexdigest()
    ordered = sorted(clusters, key=lambda name: (clusters[name]["unit"], clusters[name]["number"]))
    out = io.StringIO()
    out.write("# Spare cell and revision strap map of %s\n" % design)
    out.write("# Generated by handoff/spare_map.py from %s\n" % args.def_path)
    out.write("# DEF sha256 %s\n" % digest)
    out.write("# Places are cell centres in um, distances are Manhattan in um. The radius of a cluster is the\n")
    out.write("# distance of its farthest cell from its centre. A spare is free while its inputs sit on its\n")
    out.write("# cluster's tie cells and its outputs are open. A free spare flop keeps its scan, clock and\n")
    out.write("# reset connections.\n")

    # List every signal pin of a spare in service, apart from a flop's scan, clock and reset pins
    def connections(inst):
        if not spares[inst]["links"]:
            return "-"
        pins = sorted(set(inputs(cell_of(inst)) + outputs(cell_of(inst))) - {"SCD", "SCE", "CLK", "RESET_B"})
        return " ".join("%s=%s" % (pin, pin_net[(inst, pin)]) for pin in pins if (inst, pin) in pin_net)

    spare_rows = []
    for inst in sorted(spares, key=lambda inst: (spares[inst]["unit"], clusters[spares[inst]["cluster"]]["number"],
                                                 inst)):
        spare = spares[inst]
        x, y = centre(inst)
        spare_rows.append((inst, components[inst][0], "%.2f" % x, "%.2f" % y, spare["cluster"], spare["unit"],
                           spare["clock"], spare["port"], spare["reset"], spare["source"],
                           "used" if spare["links"] else "free", connections(inst)))
    spare_header = ("instance", "cell", "x", "y", "cluster", "unit", "clock net", "clock port", "reset net",
                    "reset source", "state", "connections")
    table(out, "Spare cells", spare_header, spare_rows)

    rows = []
    for name in ordered:
        cluster = clusters[name]
        rows.append((name, cluster["unit"], "%.1f" % cluster["centre"][0], "%.1f" % cluster["centre"][1],
                     len(cluster["cells"]), "%.1f" % cluster["area"], cluster["port"], "%.1f" % cluster["radius"],
                     " / ".join(sorted(set(cluster["resets"])))))
    table(out, "Clusters", ("cluster", "unit", "x", "y", "cells", "area um2", "clock port", "radius", "flop reset"),
          rows)

    # List the clusters behind each kind of flop reset
    sources = Counter(spares[inst]["source"] for inst in flops)
    ranked = sorted(sources, key=lambda name: (name != "core reset", -sources[name], name))
    table(out, "Spare flop resets", ("reset source", "flops"), [(name, sources[name]) for name in ranked])
    for name in ranked:
        names = sorted({spares[inst]["cluster"] for inst in flops if spares[inst]["source"] == name}, key=natural)
        out.write("\n" + textwrap.fill("%s: %s" % (name, ", ".join(names)), width=100, subsequent_indent="  ",
                                       break_on_hyphens=False) + "\n")

    rows = []
    for name in ordered:
        members = clusters[name]["cells"]
        busy = [inst for inst in members if inst in used]
        rows.append((name, len(busy), len(members) - len(busy),
                     ", ".join(inst[len(name) + 1:] for inst in busy) or "-",
                     (role_counts([inst for inst in members if inst not in used], spares) or "-") if busy else "all"))
    table(out, "Spare use by cluster", ("cluster", "used", "free", "in use", "still free"), rows)

    rows = []
    for bit, value, in_service, spare, apart in straps:
        used_place, spare_place = centre(in_service[0]), centre(spare[0])
        rows.append((bit, value, in_service[0], "%.2f" % used_place[0], "%.2f" % used_place[1], spare[0],
                     "%.2f" % spare_place[0], "%.2f" % spare_place[1], "%.2f" % apart, in_service[2],
                     ",".join("%s/%s" % load for load in in_service[3]),
                     "disconnect %s from %s/%s, connect it to %s/%s" % (in_service[2], in_service[0], in_service[1],
                                                                        spare[0], spare[1])))
    table(out, "Revision straps", ("bit", "value", "in service", "x", "y", "beside", "x", "y", "apart", "net",
                                   "loads", "change"), rows)

    table(out, "Reach of the registers to the nearest cluster of their unit",
          ("unit", "registers", "clusters", "median", "90%", "max", "register at max"), reach)
    table(out, "Reach of the memory macros to the nearest cluster with four delay cells",
          ("macro", "cluster", "distance"), macro_reach)

    rows = [(cell, count, used_by_cell[cell], count - used_by_cell[cell]) for cell, count in sorted(by_cell.items())]
    rows += [("tie cells", ties, used_ties, ties - used_ties),
             ("all", sum(by_cell.values()) + ties, len(used), sum(by_cell.values()) + ties - len(used))]
    table(out, "Spare cells by cell", ("cell", "count", "used", "free"), rows)

    rows = [
        ("clusters", len(clusters)),
        ("spare cells", sum(by_cell.values())),
        ("tie cells", ties),
        ("spare cells in use", len(used) - used_ties),
        ("tie cells in use", used_ties),
        ("spare flops", len(flops)),
        ("spare flops on the core reset", len(core_flops)),
        ("spare area um2", "%.1f" % spare_area),
        ("share of the standard cell area %", "%.2f" % (100 * spare_area / cell_area)),
        ("unused strap cells", len(unused)),
        ("unused strap area um2", "%.1f" % sum(area(inst) for inst in unused)),
        ("instances", placed),
        ("instances without spares and unused strap cells", placed - len(spares) - len(unused)),
        ("filler cells not counted (%s)" % ", ".join(FILLERS), fillers),
    ]
    table(out, "Totals", ("item", "value"), rows)

    summary = "%d clusters, %d spare cells, %d tie cells, %.0f um2, %d of %d flops on the core reset, %d in use, " \
        "revision %d" % (len(clusters), sum(by_cell.values()), ties, spare_area, len(core_flops), len(flops),
                         len(used), sum(value << bit for bit, value, _, _, _ in straps))
    if args.output:
        with open(args.output, "w") as handle:
            handle.write(out.getvalue())
        print("spare_map: %s, map in %s" % (summary, args.output))
        return 0

    # Compare the map with the layout, first the state of every spare, then every other line
    try:
        lines = open(args.check).read().splitlines()
    except OSError as error:
        print("spare_map: FAIL cannot read the map: %s" % error)
        return 1
    expected = out.getvalue().splitlines()
    listed = read_table(lines, "Spare cells")
    if listed is None or listed[0] != list(spare_header):
        print("spare_map: FAIL %s has no spare table with the columns %s" % (args.check, ", ".join(spare_header)))
        return 1
    if "# DEF sha256 %s" % digest not in lines[:4]:
        fault("%s was not written from this DEF (sha256 %s)" % (args.check, digest))
    derived = {row[0]: [str(cell) for cell in row] for row in spare_rows}
    mapped = {}
    for row in listed[1]:
        if row[0] in mapped:
            fault("%s lists %s twice" % (args.check, row[0]))
        mapped[row[0]] = row
    state = spare_header.index("state")
    explained = set()
    for inst in sorted(set(derived) | set(mapped), key=natural):
        explained.add(inst)
        if inst not in mapped:
            fault("%s lacks %s" % (args.check, inst))
        elif inst not in derived:
            fault("%s lists %s, which the layout lacks" % (args.check, inst))
        elif mapped[inst][state] != derived[inst][state]:
            fault("%s lists %s as %s, and the layout has it %s (%s)" % (
                args.check, inst, mapped[inst][state], derived[inst][state], derived[inst][state + 1]))
        elif mapped[inst] != derived[inst]:
            for column, first, second in zip(spare_header, mapped[inst], derived[inst]):
                if first != second:
                    fault("%s gives %s of %s as %s, the layout %s" % (args.check, column, inst, first, second))
        else:
            explained.discard(inst)

    # Quote the other lines from the first character that differs
    changed = []
    for number in range(max(len(lines), len(expected))):
        first, second = "".join(lines[number:number + 1]), "".join(expected[number:number + 1])
        if number != 1 and first != second and first.split(" ", 1)[0] not in explained:
            changed.append((number, first, second))
    for number, first, second in changed[:5]:
        at = next((index for index, pair in enumerate(zip(first, second)) if pair[0] != pair[1]),
                  min(len(first), len(second)))
        start = max(0, at - 20)
        fault("line %d of %s reads '%s', the layout gives '%s'" % (
            number + 1, args.check, first[start:start + 60], second[start:start + 60]))
    if len(changed) > 5:
        fault("%d more lines of %s differ" % (len(changed) - 5, args.check))
    if faults:
        print("spare_map: FAIL %d faults, %s does not match %s" % (len(faults), args.check, args.def_path))
        return 1
    print("spare_map: %s matches %s: %s" % (args.check, args.def_path, summary))
    return 0


if __name__ == "__main__":
    sys.exit(main())
