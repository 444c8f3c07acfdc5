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


def fail(message):
    print(f"model-compare: FAIL {message}")


def model_files(folder):
    return sorted(str(path.relative_to(folder)) for path in folder.rglob("*") if path.is_file())


def compare_model_file(name, release_path, working_path):
    release = release_path.read_text().splitlines()
    working = working_path.read_text().splitlines()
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
    args = parser.parse_args()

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
    for name in sorted(set(release_names) & set(working_names)):
        faults += compare_model_file(f"model/{name}", release_model / name, working_model / name)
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
        faults += compare_values(key, release_design[key], working_design.get(key))
    runs = release_design["bench"].get("plusargs", [])
    print(f"model-compare: design.json entries {', '.join(BENCH_KEYS)} compared, {len(runs)} bench runs in the release")

    if faults:
        print(f"model-compare: FAIL {faults} differences from {args.name}")
        return 1
    print(f"model-compare: PASS model and bench runs equal to {args.name}, DESIGN_ID aside")
    return 0


if __name__ == "__main__":
    sys.exit(main())
