#!/usr/bin/env python3
"""Design description of the patched sources"""

import json
import os
import sys

if len(sys.argv) != 4:
    sys.exit("usage: eco_design_json.py PATCHED_JSON SOURCE_FOLDER OUT_JSON")
patched_json, folder, out_json = sys.argv[1:]

with open(patched_json) as handle:
    design = json.load(handle)


def moved(paths):
    return [os.path.join(folder, path) for path in paths]


# Point every source, bench file and data folder into the patched copy
for key in ("files", "inc"):
    if design.get(key):
        design[key] = moved(design[key])
for key in ("files", "inc", "data"):
    if design["bench"].get(key):
        design["bench"][key] = moved(design["bench"][key])
for key in ("spec", "model"):
    if design.get(key) and os.path.exists(os.path.join(folder, design[key])):
        design[key] = os.path.join(folder, design[key])

# Check that every file it names is there
for path in design["files"] + design["bench"]["files"]:
    if not os.path.exists(path):
        sys.exit(f"eco_design_json: {path} is listed but missing")

with open(out_json, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
print(f"eco_design_json: {len(design['files'])} sources and {len(design['bench']['files'])} bench files in {folder}")
