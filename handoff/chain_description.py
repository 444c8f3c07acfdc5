#!/usr/bin/env python3
# Scan chain description for the test program

import argparse
import hashlib
import re
import sys

from netlist import Netlist, clock_pin, net_name, read_liberty


def read_chains(path):
    chains = []
    for line in open(path):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        words = line.split()
        if words[0] == "chain":
            chains.append({"index": int(words[1]), "scan_in": words[2], "scan_out": words[3],
                           "length": int(words[5]), "cells": []})
        elif words[0] == "-":
            chains[-1]["cells"].append({"kind": "lockup", "clock": words[1], "name": words[2]})
        else:
            chains[-1]["cells"].append({"kind": "flop", "position": int(words[0]), "clock": words[1],
                                        "name": words[2]})
    return chains


# Read a test mode's clocks, held pins and scan port budgets from its written constraints
def read_mode_constraints(path):
    setup = {"clocks": {}, "held": {}, "input_delay": None, "output_delay": None}
    for line in open(path):
        match = re.match(r"create_clock -name (\w+) -period ([\d.]+)(?: -waveform \{([\d. ]+)\})? \[get_ports", line)
        if match:
            waveform = match.group(3).split() if match.group(3) else ["0", str(float(match.group(2)) / 2)]
            setup["clocks"][match.group(1)] = (float(match.group(2)), [float(edge) for edge in waveform])
        match = re.match(r"set_case_analysis (\d) \[get_ports \{?(\w+)\}?\]", line)
        if match:
            setup["held"][match.group(2)] = match.group(1)
        match = re.match(r"set_(input|output)_delay ([\d.]+) .*-max .*\[get_ports \{scan_(?:in|out)\[0\]\}\]", line)
        if match:
            setup[match.group(1) + "_delay"] = float(match.group(2))
    return setup


# Read the TAP facts that the test program needs from the interface specification
def read_tap_facts(path):
    text = open(path).read()
    facts = {}
    match = re.search(r"(\d+)-bit instruction\s+register", text)
    if match:
        facts["ir_length"] = int(match.group(1))
    match = re.search(r"^(0x[0-9A-Fa-f]+)\s+SCAN_CTRL\s+(\d+)\s+\[0\] (.*?); (?:both )?0 after", text, re.M | re.S)
    if match:
        facts["code"] = match.group(1)
        facts["dr_length"] = int(match.group(2))
    facts["lsb_first"] = "least significant bit\nfirst" in text or "least significant bit first" in text
    missing = [key for key in ("ir_length", "code", "dr_length") if key not in facts]
    if missing or not facts["lsb_first"]:
        raise ValueError("interface: TAP facts not found: %s" % " ".join(missing or ["bit order"]))
    return facts


# Name the output buses of each memory macro, which the cell reader does not list as pins
def memory_output_buses(paths):
    buses = {}
    for path in paths:
        for chunk in re.split(r"\bcell\s*\(", open(path).read())[1:]:
            name = re.match(r'\s*"?(\w+)"?\s*\)', chunk)
            if name and re.search(r"\bmemory\s*\(\s*\)\s*\{", chunk):
                buses[name.group(1)] = re.findall(
                    r"\bbus\s*\(\s*(\w+)\s*\)\s*\{[^{}]*?\bdirection\s*:\s*output\b", chunk)
    return buses


# Enter every bit of the memory output buses as the driver of its net, so that a trace can end at a macro
def add_memory_drivers(netlist, buses):
    macros = set()
    for name, (master, pins) in netlist.instances.items():
        for bus in buses.get(master, []):
            if bus not in pins:
                continue
            bits = [net_name(bit) for bit in pins[bus].strip("{}").split(",") if bit.strip()]
            for index, net in enumerate(bits):
                netlist.drivers[net] = (name, "%s[%d]" % (bus, len(bits) - 1 - index))
            macros.add(name)
    return macros


class Checker:
    def __init__(self, netlist):
        self.netlist = netlist
        self.faults = []

    def fault(self, text):
        self.faults.append(text)

    # Trace a register's clock pin to its port; give the port and the active edge or level there
    def clock_of(self, name):
        cell = self.netlist.master(name)
        pin, active_low = clock_pin(cell)
        net = self.netlist.pin_net(name, pin)
        source, port, inverted, _ = self.netlist.trace_back(net, through_gates=True)
        if source != "port":
            return "open", "?"
        low = active_low ^ inverted
        if cell["sequential"]["kind"] == "ff":
            return port, "fall" if low else "rise"
        return port, "low" if low else "high"


def scan_pin(cell, kind):
    if kind == "lockup":
        return cell["sequential"].get("data_in", "D")
    next_state = cell["sequential"].get("next_state", "")
    match = re.search(r"\(?(\w+)\*(\w+)\)?\+", next_state.replace(" ", ""))
    return match.group(2) if match else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--shift-sdc", required=True)
    parser.add_argument("--capture-sdc", required=True)
    parser.add_argument("--interface", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--resets", default="rst_n aresetn trst_n")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # Read the inputs
    print("chains: reading the netlist and cell views")
    cells = {}
    for path in args.liberty:
        cells.update(read_liberty(path))
    netlist = Netlist(args.netlist, cells)
    chains = read_chains(args.chains)
    shift = read_mode_constraints(args.shift_sdc)
    capture = read_mode_constraints(args.capture_sdc)
    tap = read_tap_facts(args.interface)
    checker = Checker(netlist)
    memories = add_memory_drivers(netlist, memory_output_buses(args.liberty))
    print("chains: %d chains, %d instances in the netlist, %d memory macros" % (
        len(chains), len(netlist.instances), len(memories)))

    # Check each chain from scan_in to scan_out against the netlist
    reset_memo = {}
    reset_ports = set()
    enable_ports = set()
    on_chain = set()
    for chain in chains:
        index = chain["index"]
        previous = ("port", chain["scan_in"])
        inverted = False
        flops = 0
        for element in chain["cells"]:
            name = element["name"]
            if name not in netlist.instances:
                checker.fault("chain %d: %s is not in the netlist" % (index, name))
                previous = None
                continue
            cell = netlist.master(name)
            kind = "lockup" if cell["sequential"] and cell["sequential"]["kind"] == "latch" else "flop"
            if cell["sequential"] is None or kind != element["kind"]:
                checker.fault("chain %d: %s is a %s, not a scan %s" % (index, name, netlist.instances[name][0],
                                                                         element["kind"]))
                previous = None
                continue
            pin = scan_pin(cell, kind)
            if pin is None:
                checker.fault("chain %d: %s (%s) has no scan input" % (index, name, netlist.instances[name][0]))
                previous = None
                continue
            source, source_pin, flip, _ = netlist.trace_back(netlist.pin_net(name, pin))
            if previous is not None and (source, source_pin) != previous:
                checker.fault("chain %d: %s/%s is driven by %s/%s, not by %s/%s" % (
                    index, name, pin, source, source_pin, previous[0], previous[1]))
            inverted ^= flip
            element["inverted"] = inverted
            clock, element["edge"] = checker.clock_of(name)
            if clock != element["clock"]:
                checker.fault("chain %d: %s is clocked by %s, not %s" % (index, name, clock, element["clock"]))
            if kind == "flop":
                flops += 1
                on_chain.add(name)
                enable = netlist.pin_net(name, "SCE")
                source, enable_port, _, _ = netlist.trace_back(enable)
                if source != "port":
                    checker.fault("chain %d: %s/SCE is driven by %s, not by a port through buffers" % (
                        index, name, source))
                else:
                    enable_ports.add(enable_port)
                # Mask a flop that takes a memory output, because no read comes before the capture edge
                data = netlist.pin_net(name, "D")
                element["masked"] = data is not None and netlist.trace_back(data)[0] in memories
                reset = netlist.pin_net(name, "RESET_B")
                if reset is not None:
                    reset_ports |= netlist.port_cone(reset, reset_memo)
            output = (re.findall(r"\w+", cell["sequential"]["name"]) or ["IQ"])[0]
            drive = [out for out, data in cell["pins"].items()
                     if data.get("direction") == "output" and data.get("function", "").strip() == output]
            previous = (name, drive[0] if drive else "Q")
        source, source_pin, flip, _ = netlist.trace_back(chain["scan_out"])
        if previous is not None and (source, source_pin) != previous:
            checker.fault("chain %d: %s is driven by %s/%s, not by %s/%s" % (
                index, chain["scan_out"], source, source_pin, previous[0], previous[1]))
        chain["inversion"] = inverted ^ flip
        chain["flops"] = flops
        if flops != chain["length"]:
            checker.fault("chain %d: length %d given, %d flops listed" % (index, chain["length"], flops))

    # Check that every scan flop of the netlist is on exactly one chain
    scan_flops = {name for name, (master, pins) in netlist.instances.items()
                  if cells[master]["sequential"] and "SCD" in pins}
    listed = sum(chain["flops"] for chain in chains)
    if listed != len(on_chain):
        checker.fault("%d flops listed, %d distinct" % (listed, len(on_chain)))
    if scan_flops - on_chain:
        checker.fault("%d scan flops are on no chain, such as %s" % (
            len(scan_flops - on_chain), sorted(scan_flops - on_chain)[0]))
    for mode, constraints, values in (("shift", shift, ("1", "1")), ("capture", capture, ("1", "0"))):
        for pin, value in zip(("test_mode", "scan_en"), values):
            if constraints["held"].get(pin) != value:
                checker.fault("%s constraints do not hold %s at %s" % (mode, pin, value))
    if enable_ports != {"scan_en"}:
        checker.fault("scan enables come from %s, not scan_en" % " ".join(sorted(enable_ports)))

    if checker.faults:
        for text in checker.faults[:20]:
            print("chains: FAIL " + text)
        print("chains: FAIL %d faults" % len(checker.faults))
        return 1

    # Write the description
    held_resets = [port for port in args.resets.split() if port in reset_ports]
    netlist_sha = hashlib.sha256(open(args.netlist, "rb").read()).hexdigest()
    with open(args.output, "w") as out:
        out.write("# Scan chain description of %s\n" % args.design)
        out.write("#\n")
        out.write("# Lines start with a keyword and hold words separated by spaces; '#' starts a comment.\n")
        out.write("# pin MODE NAME VALUE: a pin held at VALUE in the shift or capture cycles.\n")
        out.write("# clock MODE NAME PERIOD RISE FALL: a clock of the mode in ns; the clocks of a mode rise together.\n")
        out.write("# shift scan_in_delay, scan_out_delay: the scan port budgets of the shift mode in ns.\n")
        out.write("# tap ...: the TAP register that sets up capture, loaded least significant bit first.\n")
        out.write("# chain N SCAN_IN SCAN_OUT length L lockups K inversion none|inverted\n")
        out.write("# cell POSITION CLOCK EDGE INV MASK NAME: a scan flop; position 1 takes the first bit shifted in.\n")
        out.write("# lockup - CLOCK LEVEL INV NAME: a lockup latch, transparent while CLOCK is at LEVEL; it holds\n")
        out.write("#   no bit of its own.\n")
        out.write("# INV is 1 where the bit from SCAN_IN arrives inverted; a bit reaches SCAN_OUT inverted\n")
        out.write("#   from a cell where INV differs from the chain's inversion.\n")
        out.write("# MASK is 1 where the flop captures an unknown value: mask its bit on every unload after a capture.\n")
        out.write("#   These flops take the outputs of the memory macros, which are not read before the capture.\n")
        out.write("design %s\n" % args.design)
        out.write("netlist sha256 %s\n" % netlist_sha)
        for mode, constraints in (("shift", shift), ("capture", capture)):
            for pin in ("test_mode", "scan_en"):
                out.write("pin %s %s %s\n" % (mode, pin, constraints["held"][pin]))
            for port in held_resets:
                out.write("pin %s %s 1\n" % (mode, port))
            for name, (period, waveform) in sorted(constraints["clocks"].items()):
                out.write("clock %s %s %.3f %.3f %.3f\n" % (mode, name, period, waveform[0], waveform[1]))
        out.write("shift scan_in_delay %.3f\n" % shift["input_delay"])
        out.write("shift scan_out_delay %.3f\n" % shift["output_delay"])
        out.write("tap ir_length %d instruction SCAN_CTRL code %s dr_length %d "
                  "bit0 clock_gates_open bit1 memories_idle reset 0\n" % (
                      tap["ir_length"], tap["code"], tap["dr_length"]))
        for chain in chains:
            lockups = [element for element in chain["cells"] if element["kind"] == "lockup"]
            out.write("chain %d %s %s length %d lockups %d inversion %s\n" % (
                chain["index"], chain["scan_in"], chain["scan_out"], chain["flops"], len(lockups),
                "inverted" if chain["inversion"] else "none"))
            position = 0
            for element in chain["cells"]:
                if element["kind"] == "flop":
                    position += 1
                    out.write("cell %d %s %s %d %d %s\n" % (position, element["clock"], element["edge"],
                                                            element["inverted"], element["masked"], element["name"]))
                else:
                    out.write("lockup - %s %s %d %s\n" % (element["clock"], element["edge"],
                                                          element["inverted"], element["name"]))

    # Summarize
    lengths = [chain["flops"] for chain in chains]
    lockups = sum(1 for chain in chains for element in chain["cells"] if element["kind"] == "lockup")
    inverted = [str(chain["index"]) for chain in chains if chain["inversion"]]
    print("chains: PASS %d chains of %d to %d flops, %d lockup latches, inverted chains: %s" % (
        len(chains), min(lengths), max(lengths), lockups, " ".join(inverted) or "none"))
    print("chains: resets held high in test: %s" % " ".join(held_resets))
    masked = sum(1 for chain in chains for element in chain["cells"] if element.get("masked"))
    print("chains: %d flops masked on unload, behind the outputs of %d memory macros" % (masked, len(memories)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
