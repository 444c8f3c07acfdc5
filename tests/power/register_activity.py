#!/usr/bin/env python3
"""Clock gate and register activity of a dump"""

import argparse
import fnmatch
import re
import sys
from collections import defaultdict

# Register groups and their instance patterns, the first match taking a register
GROUPS = [
    ("aligner_input", ["ingress_align.data_in*", "ingress_align.fp_in*"]),
    ("aligner_delay", ["ingress_align.delay*", "ingress_align.entry*", "ingress_align.pointer*"]),
    ("aligner_aligned", ["ingress_align.aligned_data*"]),
    ("aligner_control", ["ingress_align.*"]),
    ("frame_timer", ["frame_timer.*"]),
    ("write_w1", ["slot_memory.w1_*"]),
    ("write_w2", ["slot_memory.macro*.w2_*"]),
    ("read_address", ["slot_memory.macro*.read_address*", "slot_memory.macro*.read_enable*"]),
    ("dout", ["slot_memory.macro*.dout*"]),
    ("comparators", ["slot_memory.macro*.compare.*"]),
    ("map_shadow", ["egress*.map.entry*", "egress*.map.write_*"]),
    ("map_active", ["egress*.map.active*"]),
    ("map_lookup", ["egress*.map.index_*", "egress*.map.group_entry*", "egress*.map.group_first*",
                    "egress*.map.lookup_*"]),
    ("map_readback", ["egress*.map.shadow_read_*", "egress*.map.group_read*", "egress*.map.map_rd_entry*"]),
    ("select", ["egress*.select.*"]),
    ("axi_slave", ["axi_slave.*", "bus_core_sync.*"]),
    ("register_file", ["registers.*"]),
    ("bist_diagnosis", ["mbist.diag.*"]),
    ("bist_engine", ["mbist.*"]),
    ("tap", ["tap.*"]),
    ("resets_straps", ["core_reset.*", "revision_strap.*"]),
    ("spares", ["spare_*"]),
    ("scan_lockups", ["scan_lockup_*"]),
]

FLOP_PINS = {"CLK", "Q"}
LATCH_PINS = {"GATE_N", "Q"}
GATE_PIN = "GCLK"
BUFFER_PINS = [{"A", "X"}, {"A", "Y"}]


class DumpError(Exception):
    pass


def group_of(name):
    for group, patterns in GROUPS:
        if any(fnmatch.fnmatchcase(name, pattern.replace("[", "[[]")) for pattern in patterns):
            return group
    return None


def read_header(stream, scope):
    """Return the scope's nets and its instances' pins, each by identifier."""
    path = []
    nets = {}
    pins = defaultdict(dict)
    target = scope.replace("/", ".").split(".")
    found = False
    words = []
    for line in stream:
        words += line.split()
        if "$end" not in words and not line.startswith("$enddefinitions"):
            continue
        if words[0] == "$scope":
            path.append(words[2])
            if path == target:
                found = True
        elif words[0] == "$upscope":
            if not path:
                raise DumpError("an $upscope closes no scope")
            path.pop()
        elif words[0] == "$var":
            if len(words) < 6:
                raise DumpError(f"unparsed variable: {' '.join(words)}")
            identifier, name = words[3], words[4]
            if path == target:
                nets[name] = identifier
            elif len(path) == len(target) + 1 and path[:-1] == target:
                pins[path[-1]][name] = identifier
        elif words[0] == "$enddefinitions":
            if not found:
                raise DumpError(f"the dump has no scope {scope}")
            return nets, pins
        words = []
    raise DumpError("the dump ends before $enddefinitions")


def read_changes(stream, watched):
    """Count rising edges and changes of the watched identifiers, and the time each spends at 1."""
    value = {}
    rises = defaultdict(int)
    changes = defaultdict(int)
    high_since = {}
    high_time = defaultdict(int)
    time = None
    start = None
    for number, line in enumerate(stream, 1):
        line = line.strip()
        if not line or line.startswith("$"):
            continue
        first = line[0]
        if first == "#":
            try:
                time = int(line[1:])
            except ValueError:
                raise DumpError(f"unparsed time on line {number} of the changes: {line}") from None
            if start is None:
                start = time
            continue
        if first in "01xzXZ":
            bit, identifier = first, line[1:]
        elif first in "bBrR":
            parts = line.split()
            if len(parts) != 2:
                raise DumpError(f"unparsed vector change: {line}")
            continue
        else:
            raise DumpError(f"unparsed line {number} of the changes: {line}")
        if identifier not in watched:
            continue
        if time is None:
            raise DumpError("a value changes before the first time mark")
        old = value.get(identifier)
        if bit in "01" and old is not None and old in "01" and bit != old:
            changes[identifier] += 1
            if bit == "1":
                rises[identifier] += 1
        if old == "1" and bit != "1":
            high_time[identifier] += time - high_since.pop(identifier)
        if bit == "1" and old != "1":
            high_since[identifier] = time
        value[identifier] = bit
    if time is None:
        raise DumpError("the dump holds no time mark")
    for identifier, since in high_since.items():
        high_time[identifier] += time - since
    return rises, changes, high_time, start, time


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("vcd")
    parser.add_argument("--scope", required=True, help="scope of the design, such as tsf_slice_tb/dut")
    parser.add_argument("--clocks", nargs="+", default=["clk", "aclk", "tck"])
    parser.add_argument("--hold-share", type=float, default=0.9,
                        help="share of clock pulses in which Q holds, from which a register holds mostly")
    parser.add_argument("--out", help="report file, besides standard output")
    args = parser.parse_args()

    try:
        with open(args.vcd, errors="replace") as stream:
            print(f"register_activity: reading the definitions of {args.vcd}", flush=True)
            nets, pins = read_header(stream, args.scope)
            roots = {}
            for clock in args.clocks:
                if clock not in nets:
                    raise DumpError(f"scope {args.scope} has no clock net {clock}")
                roots[nets[clock]] = clock

            # Sort the instances into registers, clock gates and buffers
            flops = {name: p for name, p in pins.items() if FLOP_PINS <= p.keys()}
            latches = {name: p for name, p in pins.items() if LATCH_PINS <= p.keys() and "CLK" not in p}
            gates = {p[GATE_PIN]: name for name, p in pins.items() if GATE_PIN in p}
            driver = {}
            for name, p in pins.items():
                if set(p) in BUFFER_PINS:
                    driver[p.get("X", p.get("Y"))] = p["A"]
            if not flops:
                raise DumpError(f"scope {args.scope} holds no register")
            print(f"register_activity: {len(flops)} flops, {len(latches)} latches and {len(gates)} clock gates "
                  f"in {args.scope}", flush=True)

            # Follow each register's clock back through buffers to a gate or a clock port
            source = {}
            for name, p in flops.items():
                net = p["CLK"]
                seen = 0
                while net not in gates and net not in roots and net in driver and seen < 64:
                    net = driver[net]
                    seen += 1
                source[name] = net
            gate_root = {}
            for net, name in gates.items():
                clock_net = pins[name]["CLK"]
                while clock_net not in roots and clock_net in driver:
                    clock_net = driver[clock_net]
                gate_root[net] = roots.get(clock_net)

            watched = set(roots) | set(gates)
            for p in flops.values():
                watched.add(p["CLK"])
                watched.add(p["Q"])
            print("register_activity: counting the changes", flush=True)
            rises, changes, high_time, start, end = read_changes(stream, watched)
    except (OSError, DumpError) as error:
        sys.exit(f"register_activity: {args.vcd}: {error}")

    lines = []

    def report(text):
        lines.append(text)
        print(text, flush=True)

    cycles = {clock: rises[net] for net, clock in roots.items()}
    span = end - start
    report(f"window {start} to {end} ps, " + ", ".join(f"{clock} {count} cycles" for clock, count in cycles.items()))
    if cycles[args.clocks[0]] == 0:
        sys.exit(f"register_activity: {args.vcd}: clock {args.clocks[0]} never rises in the dump")

    # Report the clock gates by kind: registers behind them and the share of cycles they pulse
    behind = defaultdict(list)
    for name, net in source.items():
        if net in gates:
            behind[net].append(name)
    kinds = defaultdict(list)
    for net, name in gates.items():
        kind = re.sub(r"\[\d+\]", "[]", name)
        root_cycles = cycles.get(gate_root[net]) or 0
        share = rises[net] / root_cycles if root_cycles else 0.0
        kinds[kind].append((name, len(behind[net]), share))
    report("")
    report(f"{'clock gate kind':44} {'gates':>6} {'registers':>9} {'pulse share':>11} {'min':>7} {'max':>7}")
    for kind, members in sorted(kinds.items()):
        shares = [share for _, _, share in members]
        registers = sum(count for _, count, _ in members)
        report(f"{kind:44} {len(members):6d} {registers:9d} {sum(shares) / len(shares):11.4f} "
               f"{min(shares):7.4f} {max(shares):7.4f}")

    # Report each register group: clocking, pulses and the share of pulses in which Q holds
    rows = defaultdict(lambda: defaultdict(lambda: [0, 0, 0, 0, 0]))
    unmatched = []
    for name, p in flops.items():
        group = group_of(name)
        if group is None:
            unmatched.append(name)
            continue
        net = source[name]
        clocking = roots.get(net) or ("gated" if net in gates else "other")
        pulses = rises[p["CLK"]]
        toggles = changes[p["Q"]]
        row = rows[group][clocking]
        row[0] += 1
        row[1] += pulses
        row[2] += toggles
        if pulses and toggles <= (1 - args.hold_share) * pulses:
            row[3] += 1
        if pulses == 0:
            row[4] += 1
    if unmatched:
        sys.exit(f"register_activity: {len(unmatched)} registers in no group, such as {unmatched[0]}")
    report("")
    report(f"{'register group':18} {'clock':6} {'flops':>6} {'pulses/cycle':>12} {'Q toggles/pulse':>15} "
           f"{'Q holds':>8} {'hold mostly':>11} {'never clocked':>13}")
    for group, _ in GROUPS:
        for clocking, (count, pulses, toggles, mostly, idle) in sorted(rows[group].items()):
            root_cycles = cycles.get(clocking) or cycles[args.clocks[0]]
            per_cycle = pulses / count / root_cycles
            per_pulse = toggles / pulses if pulses else 0.0
            report(f"{group:18} {clocking:6} {count:6d} {per_cycle:12.4f} {per_pulse:15.4f} {1 - per_pulse:8.4f} "
                   f"{mostly:11d} {idle:13d}")

    # Report the registers named one by one where a bank or a unit is of interest
    report("")
    report(f"{'register set':36} {'flops':>6} {'Q toggles/pulse':>15} {'Q high share':>12}")
    sets = defaultdict(list)
    for name, p in flops.items():
        match = re.match(r"slot_memory\.macro\[(\d+)\]\.(dout|read_enable)", name)
        if match:
            sets[f"macro[{int(match.group(1)):02d}].{match.group(2)}"].append(p)
    for key, members in sorted(sets.items()):
        pulses = sum(rises[p["CLK"]] for p in members)
        toggles = sum(changes[p["Q"]] for p in members)
        high = sum(high_time[p["Q"]] for p in members) / len(members) / span
        report(f"{key:36} {len(members):6d} {toggles / max(1, pulses):15.4f} {high:12.4f}")

    if args.out:
        with open(args.out, "w") as stream:
            stream.write("\n".join(lines) + "\n")
    print(f"register_activity: {len(flops)} registers in {len(rows)} groups, {len(gates)} clock gates reported")


if __name__ == "__main__":
    main()
