#!/usr/bin/env python3
# Read-back top and wrapper of the block, from its abstract

import argparse
import re
import sys

CLOCKS = ("clk", "aclk", "tck")
TAP_PINS = ("tms", "tdi", "trst_n", "tdo", "tdo_en")
REGISTER = "sg13g2_dfrbpq_1"


def read_pins(path):
    pins = {}
    name = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "PIN":
            name = words[1]
        elif name and words[:1] == ["DIRECTION"]:
            pins[name] = {"direction": words[1].lower()}
        elif name and words[:1] == ["USE"] and words[1] in ("POWER", "GROUND"):
            pins.pop(name, None)
        elif name and words[:1] == ["END"] and words[1:2] == [name]:
            name = None
    buses = {}
    for pin, data in pins.items():
        match = re.match(r"(\w+)\[(\d+)\]$", pin)
        base, bit = (match.group(1), int(match.group(2))) if match else (pin, None)
        bus = buses.setdefault(base, {"direction": data["direction"], "bits": []})
        if bit is not None:
            bus["bits"].append(bit)
    return buses


def clock_of(name):
    if name.startswith("axi_") or name == "aresetn":
        return "aclk"
    if name in TAP_PINS:
        return "tck"
    return "clk"


def width(bus):
    return max(bus["bits"]) + 1 if bus["bits"] else 0


def declaration(bus):
    return "[%d:0] " % (width(bus) - 1) if bus["bits"] else ""


# Write a wrapper whose ports are the block's own, for timing the model alone
def write_wrapper(out, module, design, buses):
    names = sorted(buses)
    out.write("module %s (%s);\n" % (module, ", ".join(names)))
    for name in names:
        out.write("  %s %s%s;\n" % (buses[name]["direction"], declaration(buses[name]), name))
    connections = ",\n    ".join(".%s(%s)" % (name, name) for name in names)
    out.write("  %s block (\n    %s);\n" % (design, connections))
    out.write("endmodule\n")


# Write a top whose registers launch every block input and capture every block output
# A launch register feeds back its own output, so the top needs no ports beyond the clocks and a reset.
def write_top(out, module, design, buses):
    ports = ["register_reset_n"] + list(CLOCKS)
    out.write("module %s (%s);\n" % (module, ", ".join(ports)))
    for port in ports:
        out.write("  input %s;\n" % port)
    count = 0
    for name in sorted(buses):
        if name in CLOCKS:
            continue
        bus = buses[name]
        out.write("  wire %s%s;\n" % (declaration(bus), name))
        for bit in ([None] if not bus["bits"] else range(width(bus))):
            net = name if bit is None else "%s[%d]" % (name, bit)
            register = name if bit is None else "%s_%d" % (name, bit)
            if bus["direction"] == "input":
                output = net
                register = "launch_" + register
            else:
                output = ""
                register = "capture_" + register
            out.write("  %s %s (.CLK(%s), .RESET_B(register_reset_n), .D(%s), .Q(%s));\n" % (
                REGISTER, register, clock_of(name), net, output))
            count += 1
    connections = ",\n    ".join(".%s(%s)" % (name, name) for name in sorted(buses))
    out.write("  %s block (\n    %s);\n" % (design, connections))
    out.write("endmodule\n")
    return count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--wrapper", required=True)
    args = parser.parse_args()
    buses = read_pins(args.lef)
    missing = [clock for clock in CLOCKS if clock not in buses]
    if missing:
        print("readback: the abstract has no pin %s" % " ".join(missing))
        return 1
    with open(args.top, "w") as out:
        count = write_top(out, args.design + "_readback", args.design, buses)
    with open(args.wrapper, "w") as out:
        write_wrapper(out, args.design + "_model", args.design, buses)
    bits = sum(max(1, width(bus)) for bus in buses.values())
    print("readback: %d block pins, %d registers around them" % (bits, count))
    return 0


if __name__ == "__main__":
    sys.exit(main())
