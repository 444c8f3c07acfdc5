#!/usr/bin/env python3
# Model and bench runs against a release

import argparse
import difflib
import json
import re
import sys
from pathlib import Path

DESIGN_ID = re.compile(r"^\s*localparam\s+logic\s*\[31:0\]\s*DESIGN_ID\s*=\s*32'h[0-9A-Fa-f_]+\s*;\s*$")

# Keys of the design description that the bench harness reads
BENCH_KEYS = ("bench", "model")
HUNK = re.compile(r"^@@ -(\d+)(?:,(\d+))? \+(\d+)(?:,(\d+))? @@ ?(.*)$")


def fail(message):
    print(f"model-compare: FAIL {message}")


def model_files(folder):
    return sorted(str(path.relative_to(folder)) for path in folder.rglob("*") if path.is_file())


def read_patch(path):
    """Hunks of a unified diff by file: release line, old lines, new lines and the name after the @@ mark.
    Lines ahead of the first file name are a comment."""
    hunks = {}
    current = None
    name = None
    for line in Path(path).read_text().splitlines():
        if line.startswith("+++ "):
            name = line[4:].split("\t")[0]
            name = name[2:] if name.startswith("b/") else name
            hunks.setdefault(name, [])
            continue
        if line.startswith("--- "):
            continue
        match = HUNK.match(line)
        if match:
            if name is None:
                raise ValueError(f"hunk before a file name: {line}")
            current = {"start": int(match.group(1)), "old": [], "new": [], "name": match.group(5).strip()}
            hunks[name].append(current)
            continue
        if name is None:
            continue
        if current is None or (line and line[0] not in " -+"):
            raise ValueError(f"line not understood: {line!r}")
        line = line or " "
        if line[0] in " -":
            current["old"].append(line[1:])
        if line[0] in " +":
            current["new"].append(line[1:])
    return hunks


def apply_hunks(name, lines, hunks):
    """The release's lines with the allowed hunks applied where they stand, or None where one does not fit."""
    result = list(lines)
    shift = 0
    for hunk in hunks:
        first = hunk["start"] - 1 + (1 if not hunk["old"] else 0)
        if lines[first:first + len(hunk["old"])] != hunk["old"]:
            fail(f"{name}: the allowance '{hunk['name']}' does not fit the release at line {hunk['start']}")
            return None
        result[first + shift:first + shift + len(hunk["old"])] = hunk["new"]
        print(f"model-compare: allowed '{hunk['name']}' in {name}, release line {hunk['start']}: "
              f"{len(hunk['old'])} lines become {len(hunk['new'])}")
        shift += len(hunk["new"]) - len(hunk["old"])
    return result


def compare_model_file(name, release_path, working_path, hunks=()):
    release = release_path.read_text().splitlines()
    working = working_path.read_text().splitlines()
    if hunks:
        release = apply_hunks(name, release, hunks)
        if release is None:
            return 1
    faults = 0
    identifiers = 0
    matcher = difflib.SequenceMatcher(None, release, working, autojunk=False)
    for tag, first, last, other_first, other_last in matcher.get_opcodes():
        if tag == "equal":
            continue
        old = release[first:last]
        new = working[other_first:other_last]
        if (tag == "replace" and len(old) == 1 and len(new) == 1
                and DESIGN_ID.match(old[0]) and DESIGN_ID.match(new[0])):
            identifiers += 1
            release_id = old[0].split("=")[1].strip(" ;")
            working_id = new[0].split("=")[1].strip(" ;")
            print(f"model-compare: {name} line {other_first + 1}, DESIGN_ID {release_id} in the release and {working_id} here")
            continue
        faults += 1
        shown_old = old[0].strip() if old else "(nothing)"
        shown_new = new[0].strip() if new else "(nothing)"
        extent = "" if len(old) == len(new) == 1 else f" ({len(old)} lines in the release, {len(new)} here)"
        fail(f"{name} line {other_first + 1}: the release has '{shown_old}', the working tree '{shown_new}'{extent}")
    if identifiers > 1:
        faults += 1
        fail(f"{name}: {identifiers} DESIGN_ID lines differ, only one may")
    return faults


def allow_runs(release, working, allowances):
    """The release's runs with each allowed change made, or None where an allowance is not found."""
    runs = list(release)
    for allowance in allowances:
        if allowance["release"] not in runs or allowance["working"] not in working:
            fail(f"design.json bench.plusargs: the allowance '{allowance['name']}' finds no run "
                 f"'{allowance['release']}' in the release or no run '{allowance['working']}' here")
            return None
        runs[runs.index(allowance["release"])] = allowance["working"]
        print(f"model-compare: allowed '{allowance['name']}' in design.json bench.plusargs: the release's run "
              f"'{allowance['release']}' is '{allowance['working']}' here")
    return runs


def compare_values(path, release, working):
    if isinstance(release, dict) and isinstance(working, dict):
        faults = 0
        for key in sorted(set(release) | set(working)):
            if key not in working:
                fail(f"design.json {path}.{key} is missing here")
                faults += 1
            elif key not in release:
                fail(f"design.json {path}.{key} is new here")
                faults += 1
            else:
                faults += compare_values(f"{path}.{key}", release[key], working[key])
        return faults
    if path.endswith(".plusargs") and isinstance(release, list) and isinstance(working, list):
        faults = 0
        for run in release:
            if run not in working:
                fail(f"design.json {path}: run '{run}' of the release is missing here")
                faults += 1
        for run in working:
            if run not in release:
                fail(f"design.json {path}: run '{run}' is not in the release")
                faults += 1
        if not faults and release != working:
            fail(f"design.json {path}: the runs are in another order")
            faults += 1
        return faults
    if release != working:
        fail(f"design.json {path} is {json.dumps(working)} here and {json.dumps(release)} in the release")
        return 1
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--release", required=True, help="root of the release's sources")
    parser.add_argument("--model", required=True, help="model folder of the working tree")
    parser.add_argument("--design", required=True, help="design.json of the working tree")
    parser.add_argument("--name", default="release", help="name of the release in the pass line")
    parser.add_argument("--allowed", help="allowances file: a patch of the model and changed runs")
    args = parser.parse_args()

    # Allowed differences, each named
    patch_hunks = {}
    run_allowances = []
    if args.allowed:
        try:
            allowed = json.loads(Path(args.allowed).read_text())
            run_allowances = allowed.get("runs", [])
            if "model" in allowed:
                patch_hunks = read_patch(allowed["model"]["patch"])
        except (OSError, ValueError, KeyError) as error:
            fail(f"allowances {args.allowed} unreadable: {error}")
            return 1

    release = Path(args.release)
    release_model = release / "model"
    working_model = Path(args.model)
    faults = 0

    # Model files, equal but for the design identifier
    for folder in (release_model, working_model):
        if not folder.is_dir() or not model_files(folder):
            fail(f"no model files in {folder}")
            return 1
    release_names = model_files(release_model)
    working_names = model_files(working_model)
    for name in sorted(set(release_names) - set(working_names)):
        fail(f"model/{name} of the release is missing here")
        faults += 1
    for name in sorted(set(working_names) - set(release_names)):
        fail(f"model/{name} is not in the release")
        faults += 1
    for name in sorted(set(patch_hunks) - {f"model/{name}" for name in release_names}):
        fail(f"the model allowance names {name}, which the release does not have")
        faults += 1
    for name in sorted(set(release_names) & set(working_names)):
        faults += compare_model_file(f"model/{name}", release_model / name, working_model / name,
                                     patch_hunks.get(f"model/{name}", ()))
    print(f"model-compare: {len(release_names)} model files compared")

    # Bench entries of the design description, equal
    try:
        release_design = json.loads((release / "design.json").read_text())
        working_design = json.loads(Path(args.design).read_text())
    except (OSError, ValueError) as error:
        fail(f"design.json unreadable: {error}")
        return 1
    for key in BENCH_KEYS:
        if key not in release_design:
            fail(f"design.json of the release has no '{key}'")
            return 1
        release_entry = release_design[key]
        if key == "bench" and run_allowances:
            runs = allow_runs(release_entry.get("plusargs", []), (working_design.get(key) or {}).get("plusargs", []),
                              run_allowances)
            if runs is None:
                faults += 1
                continue
            release_entry = dict(release_entry, plusargs=runs)
        faults += compare_values(key, release_entry, working_design.get(key))
    runs = release_design["bench"].get("plusargs", [])
    print(f"model-compare: design.json entries {', '.join(BENCH_KEYS)} compared, {len(runs)} bench runs in the release")

    if faults:
        print(f"model-compare: FAIL {faults} differences from {args.name}")
        return 1
    print(f"model-compare: PASS model and bench runs equal to {args.name}, DESIGN_ID aside"
          f"{', but for the allowances printed above' if args.allowed else ''}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
