#!/usr/bin/env python3
"""Scan capture inputs: the cells of every chain and their mask flags for the testbench, file lists, and a copy with one gate's test enable tied off."""

import argparse
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift import check_chains, read_chains, read_instances  # noqa: E402

INVERTERS = ("sg13g2_inv_",)
PASSING = ("sg13g2_buf_", "sg13g2_dlygate", "sg13g2_dllrq_")


def net_drivers(instances):
    drivers = {}
    for name, instance in instances.items():
        for pin in ("Q", "X", "Y", "GCLK"):
            if pin in instance["pins"]:
                drivers[instance["pins"][pin][0].strip()] = name
    return drivers


def hop_parity(net, instances, drivers, stop):
    # Walk back from a scan input through buffers, delay cells, lockup latches and inverters to the net named stop
    parity = 0
    path = []
    while net != stop:
        name = drivers.get(net)
        if name is None:
            return None, path
        cell = instances[name]["cell"]
        if cell.startswith(INVERTERS):
            parity ^= 1
        elif not cell.startswith(PASSING):
            return None, path + [cell]
        path.append(cell)
        pins = instances[name]["pins"]
        net = (pins.get("A") or pins.get("D"))[0].strip()
    return parity, path


def chain_parities(chain, instances, drivers):
    # Parity of each hop: into every position from the one before (scan_in for the first), and out to scan_out
    hops = []
    source = chain["scan_in"]
    for _, _, name in chain["cells"]:
        parity, path = hop_parity(instances[name]["pins"]["SCD"][0].strip(), instances, drivers, source)
        if parity is None:
            raise ValueError(f"chain {chain['index']}: no plain path from {source} to the scan input of {name} ({path})")
        hops.append(parity)
        source = instances[name]["pins"]["Q"][0].strip()
    parity, path = hop_parity(chain["scan_out"], instances, drivers, source)
    if parity is None:
        raise ValueError(f"chain {chain['index']}: no plain path from the last flop to {chain['scan_out']} ({path})")
    return hops, parity


def read_masks(path, chains):
    # Take the mask flag of every flop from the hand-off chain description, which must list the same cells
    listed = {}
    problems = []
    chain = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words[:1] == ["chain"]:
            chain = int(words[1])
        elif words[:1] == ["cell"]:
            if len(words) != 7 or words[5] not in ("0", "1"):
                problems.append(f"no mask flag in '{line.strip()}'")
                continue
            listed[(chain, int(words[1]))] = (words[6], words[5] == "1")
    masked = set()
    for chain in chains:
        for position, (_, _, name) in enumerate(chain["cells"], start=1):
            entry = listed.pop((chain["index"], position), None)
            if entry is None or entry[0] != name:
                problems.append(f"chain {chain['index']} position {position}: {name} is not listed there")
            elif entry[1]:
                masked.add((chain["index"], position))
    problems += [f"chain {index} position {position}: {name} is on no chain of the netlist"
                 for (index, position), (name, _) in listed.items()]
    return masked, problems


def escaped(name):
    return f"\\{name} " if not name.isidentifier() else name


def write_cells(path, chains, parities, masked, scope):
    # Give the testbench each chain's length and hop parities, and the reference flops by chain and position
    longest = max(chain["length"] for chain in chains)
    out = ["// Scan cells of the routed netlist, from the chain description", ""]
    out.append(f"localparam int CHAINS = {len(chains)};")
    out.append(f"localparam int LONGEST = {longest};")
    out.append(f"localparam int MASKED = {len(masked)};")
    out.append("int length [CHAINS] = '{" + ", ".join(str(chain["length"]) for chain in chains) + "};")
    out.append(f"bit in_parity [CHAINS][1:{longest}];")
    out.append(f"bit out_parity [CHAINS][1:{longest}];")
    out.append(f"string cell_name [CHAINS][1:{longest}];")
    out.append(f"bit masked [CHAINS][1:{longest}];")
    out.append(f"bit load_bits [CHAINS][1:{longest}];")
    out.append(f"logic expected_bits [CHAINS][1:{longest}];")
    out.append("")
    out.append("initial begin")
    for chain, (hops, last) in zip(chains, parities):
        index = chain["index"]
        running = 0
        for position, parity in enumerate(hops, start=1):
            running ^= parity
            if running:
                out.append(f"  in_parity[{index}][{position}] = 1;")
        running = last
        for position in range(chain["length"], 0, -1):
            if running:
                out.append(f"  out_parity[{index}][{position}] = 1;")
            running ^= hops[position - 1]
        for position, (_, _, name) in enumerate(chain["cells"], start=1):
            out.append(f"  cell_name[{index}][{position}] = \"{name}\";")
            if (index, position) in masked:
                out.append(f"  masked[{index}][{position}] = 1;")
    out.append("end")
    out.append("")

    # Force the mux output and the clock inside each reference flop, so the flops load at once and no neighbour shifts
    out.append("task force_reference();")
    for chain in chains:
        for position, (_, _, name) in enumerate(chain["cells"], start=1):
            cell = f"{scope}.{escaped(name)}"
            out.append(f"  force {cell}.int_fwire_d = load_bits[{chain['index']}][{position}];")
            out.append(f"  force {cell}.delayed_CLK = 1'b0;")
    out.append("endtask")
    out.append("")
    out.append("task clock_reference();")
    for chain in chains:
        for _, _, name in chain["cells"]:
            out.append(f"  force {scope}.{escaped(name)}.delayed_CLK = 1'b1;")
    out.append("endtask")
    out.append("")
    out.append("task release_reference();")
    for chain in chains:
        for _, _, name in chain["cells"]:
            cell = f"{scope}.{escaped(name)}"
            out.append(f"  release {cell}.delayed_CLK;")
            out.append(f"  release {cell}.int_fwire_d;")
    out.append("endtask")
    out.append("")
    out.append("task sample_reference();")
    for chain in chains:
        for position, (_, _, name) in enumerate(chain["cells"], start=1):
            out.append(f"  expected_bits[{chain['index']}][{position}] = {scope}.{escaped(name)}.Q;")
    out.append("endtask")
    path.write_text("\n".join(out) + "\n")


def tie_gate(lines, instances, gate):
    # Tie the test enable of one clock gate low, so its flops shift only when the gate's function enables them
    instance = instances.get(gate)
    if instance is None or instance["cell"] != "sg13g2_slgcp_1":
        raise ValueError(f"no clock gate {gate} in the netlist")
    net, number = instance["pins"]["SCE"]
    lines = list(lines)
    lines[number] = lines[number].replace(f".SCE({net})", ".SCE(1'b0)", 1)
    return lines, f"{gate} test enable tied low instead of {net.strip()}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--models", nargs="+", default=[])
    parser.add_argument("--testbench", required=True)
    parser.add_argument("--description", required=True, help="chain description of the hand-off, with its mask flags")
    parser.add_argument("--tied-gate", default="egress[1].map.group_gate[0].map_gate.gate")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # Read the chain description and the routed netlist
    print(f"scan capture: reading {args.chains}")
    chains = read_chains(args.chains)
    print(f"scan capture: reading {args.netlist}")
    lines = Path(args.netlist).read_text().splitlines(keepends=True)
    instances = read_instances(lines)
    problems = check_chains(chains, instances)
    for problem in problems[:20]:
        print(f"scan capture: {problem}")
    if problems:
        print(f"SCAN FAIL: {len(problems)} problems in the chain description")
        return 1

    # Trace every hop of every chain through the netlist
    drivers = net_drivers(instances)
    try:
        parities = [chain_parities(chain, instances, drivers) for chain in chains]
    except ValueError as problem:
        print(f"SCAN FAIL: {problem}")
        return 1
    inverting = sum(sum(hops) + last for hops, last in parities)
    flops = sum(chain["length"] for chain in chains)
    print(f"scan capture: {len(chains)} chains, {flops} flops, {inverting} inverting hops")

    # Read which flops the test program masks on unload
    print(f"scan capture: reading the mask flags of {args.description}")
    masked, problems = read_masks(args.description, chains)
    for problem in problems[:20]:
        print(f"scan capture: {problem}")
    if problems:
        print(f"SCAN FAIL: {len(problems)} differences between the chain description and the chains")
        return 1
    print(f"scan capture: {len(masked)} flops masked")

    # Write the cell list of the testbench, the copy with a tied gate and the file lists
    write_cells(out / "scan_capture_cells.svh", chains, parities, masked, "reference")
    tied_lines, change = tie_gate(lines, instances, args.tied_gate)
    tied = out / "tied_gate.v"
    tied.write_text("".join(tied_lines))
    print(f"scan capture: copy {tied}: {change}")
    for name, netlist in (("real", Path(args.netlist).resolve()), ("tied_gate", tied.resolve())):
        files = [str(Path(model).resolve()) for model in args.models]
        files += [str(netlist), str(Path(args.testbench).resolve()), f"-I{out.resolve()}"]
        (out / f"{name}.f").write_text("\n".join(files) + "\n")
    print(f"scan capture: file lists in {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
