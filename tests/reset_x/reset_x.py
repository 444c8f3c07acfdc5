#!/usr/bin/env python3
"""Reset check inputs: file lists of the RTL, the routed netlist and an RTL copy with one reset removed."""

import argparse
import sys
from pathlib import Path

# Drop the reset of axi_bvalid, which then stays unknown while aresetn is low
BAD_FILE = "tsf_axi_slave.sv"
BAD_LINE = "      axi_bvalid <= 1'b0;\n"


def rtl_sources(file_list):
    sources = []
    for line in Path(file_list).read_text().splitlines():
        word = line.split("//")[0].split("#")[0].strip()
        if word:
            path = Path(word) if Path(word).exists() else Path("rtl") / word
            sources.append(path.resolve())
    return sources


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", required=True, help="file list of the RTL")
    parser.add_argument("--netlist", help="routed netlist, if it is to be checked too")
    parser.add_argument("--models", nargs="+", default=[], help="cell and memory models")
    parser.add_argument("--testbench", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    models = [str(Path(model).resolve()) for model in args.models]
    testbench = str(Path(args.testbench).resolve())
    sources = rtl_sources(args.rtl)

    # Write the lists of the RTL and the netlist
    lists = {"rtl": models + [str(source) for source in sources] + [testbench]}
    if args.netlist:
        if not Path(args.netlist).exists():
            print(f"RESET X FAIL: no netlist {args.netlist}")
            return 1
        lists["netlist"] = models + [str(Path(args.netlist).resolve()), testbench]

    # Copy the bus slave without the reset of axi_bvalid
    original = next((source for source in sources if source.name == BAD_FILE), None)
    text = original.read_text() if original else ""
    if BAD_LINE not in text:
        print(f"RESET X FAIL: no reset line of axi_bvalid in {BAD_FILE}, so the check cannot be seen to fail")
        return 1
    bad = out / BAD_FILE
    bad.write_text(text.replace(BAD_LINE, "", 1))
    print(f"reset_x: bad copy {bad} without the reset of axi_bvalid")
    lists["bad"] = [str(bad.resolve()) if item == str(original) else item for item in lists["rtl"]]

    for name, files in lists.items():
        (out / f"{name}.f").write_text("\n".join(files) + "\n")
        print(f"reset_x: {out / name}.f, {len(files)} files")
    return 0


if __name__ == "__main__":
    sys.exit(main())
