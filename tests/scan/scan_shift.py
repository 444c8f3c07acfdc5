#!/usr/bin/env python3
"""Scan shift inputs: chain lengths, file lists, and netlists with a broken chain and without lockups."""

import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")
PIN = re.compile(r"\.(\w+)\((.*?)\)")


def read_chains(path):
    chains = []
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words or words[0] == "#":
            continue
        if words[0] == "chain":
            chains.append({"index": int(words[1]), "scan_in": words[2], "scan_out": words[3],
                           "length": int(words[5]), "cells": [], "lockups": []})
        elif words[0] == "-":
            chains[-1]["lockups"].append((len(chains[-1]["cells"]), words[1], words[2]))
        else:
            chains[-1]["cells"].append((int(words[0]), words[1], words[2]))
    return chains


def read_instances(lines):
    instances = {}
    current = None
    for number, line in enumerate(lines):
        match = INSTANCE.match(line)
        if match and match.group(1) not in ("module", "input", "output", "wire"):
            name = match.group(2).lstrip("\\")
            current = {"cell": match.group(1), "line": number, "pins": {}}
            instances[name] = current
        if current is not None:
            for pin, net in PIN.findall(line):
                current["pins"][pin] = (net, number)
            if line.rstrip().endswith(");"):
                current["end"] = number
                current = None
    return instances


def check_chains(chains, instances):
    problems = []
    for chain in chains:
        if len(chain["cells"]) != chain["length"]:
            problems.append(f"chain {chain['index']}: {len(chain['cells'])} cells listed, length {chain['length']}")
        for position, (number, _, name) in enumerate(chain["cells"], start=1):
            if number != position:
                problems.append(f"chain {chain['index']}: position {number} out of order")
            if name not in instances or "SCD" not in instances[name]["pins"]:
                problems.append(f"chain {chain['index']}: no scan flop {name} in the netlist")
        for _, _, name in chain["lockups"]:
            if name not in instances or not instances[name]["cell"].startswith("sg13g2_dl"):
                problems.append(f"chain {chain['index']}: no lockup latch {name} in the netlist")
    return problems


def break_chain(lines, chains, instances, chain_index):
    # Let the middle flop of a chain take the scan input of the flop before it, so the chain loses one bit
    chain = chains[chain_index]
    lockup_after = {after for after, _, _ in chain["lockups"]}
    position = chain["length"] // 2
    while position in lockup_after or position - 1 in lockup_after:
        position += 1
    earlier = chain["cells"][position - 2][2]
    victim = chain["cells"][position - 1][2]
    new_net, _ = instances[earlier]["pins"]["SCD"]
    old_net, number = instances[victim]["pins"]["SCD"]
    lines = list(lines)
    lines[number] = lines[number].replace(f".SCD({old_net})", f".SCD({new_net})", 1)
    return lines, f"chain {chain_index} position {position} ({victim}) now reads SCD net {new_net.strip()} instead of {old_net.strip()}"


def bypass_lockups(lines, chains, instances):
    # Replace every lockup latch by a plain connection, so the chains race wherever the clocks are skewed
    lines = list(lines)
    names = [name for chain in chains for _, _, name in chain["lockups"]]
    for name in names:
        instance = instances[name]
        data, _ = instance["pins"]["D"]
        output, _ = instance["pins"]["Q"]
        for number in range(instance["line"], instance["end"] + 1):
            lines[number] = ""
        lines[instance["line"]] = f" assign {output} = {data};\n"
    return lines, f"{len(names)} lockup latches replaced by connections"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--models", nargs="+", default=[])
    parser.add_argument("--testbench", required=True)
    parser.add_argument("--broken-chain", type=int, default=7)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # Read the chain description and the routed netlist
    print(f"scan: reading {args.chains}")
    chains = read_chains(args.chains)
    print(f"scan: reading {args.netlist}")
    lines = Path(args.netlist).read_text().splitlines(keepends=True)
    instances = read_instances(lines)
    lockups = sum(len(chain["lockups"]) for chain in chains)
    print(f"scan: {len(chains)} chains, lengths {min(c['length'] for c in chains)} to "
          f"{max(c['length'] for c in chains)}, {lockups} lockup latches, {len(instances)} instances")

    # Check that every listed cell stands in the netlist
    problems = check_chains(chains, instances)
    if len(chains) != 16:
        problems.append(f"{len(chains)} chains described, 16 expected")
    for problem in problems[:20]:
        print(f"scan: {problem}")
    if problems:
        print(f"SCAN FAIL: {len(problems)} problems in the chain description")
        return 1

    # Write the file lists of the real and the broken netlist
    lengths = [f"+chain_length{chain['index']}={chain['length']}" for chain in chains]
    broken_lines, change = break_chain(lines, chains, instances, args.broken_chain)
    broken = out / "broken.v"
    broken.write_text("".join(broken_lines))
    print(f"scan: broken copy {broken}: {change}")
    bypassed_lines, change = bypass_lockups(lines, chains, instances)
    bypassed = out / "no_lockup.v"
    bypassed.write_text("".join(bypassed_lines))
    print(f"scan: copy without lockups {bypassed}: {change}")
    for name, netlist in (("real", Path(args.netlist).resolve()), ("broken", broken.resolve()),
                          ("no_lockup", bypassed.resolve())):
        files = [str(Path(model).resolve()) for model in args.models]
        files += [str(netlist), str(Path(args.testbench).resolve())]
        (out / f"{name}.f").write_text("\n".join(files + lengths) + "\n")
    print(f"scan: file lists in {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
