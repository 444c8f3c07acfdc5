#!/usr/bin/env python3
# Design description of the patched copy
"""Print the patched design.json with every RTL, model and bench path taken
from the copy's folder, so that sign-off reads the patched files."""

import json
import sys

source, folder = sys.argv[1], sys.argv[2]
design = json.load(open(source))


def moved(path):
    return f"{folder}/{path}"


design["files"] = [moved(path) for path in design["files"]]
design["model"] = moved(design["model"])
bench = design["bench"]
bench["files"] = [moved(path) for path in bench["files"]]
bench["inc"] = [moved(path) for path in bench["inc"]]
bench["data"] = [moved(path) for path in bench["data"]]
for path in design["files"] + bench["files"] + [design["model"]]:
    if not path.startswith(folder + "/"):
        sys.exit(f"design_json: {path} stays outside {folder}")
json.dump(design, sys.stdout, indent=2)
print()
