#!/usr/bin/env python3
"""Design description of a level's RTL with a fault patch applied"""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("design", help="design description that the level's sign-off reads")
parser.add_argument("sources", help="folder that the patch's paths start from, holding rtl/")
parser.add_argument("patch", help="fault patch of files under rtl/")
parser.add_argument("runs", help="regular expression choosing the bench's runs by plusargs")
parser.add_argument("out", help="folder for the faulty RTL and its design description")
args = parser.parse_args()

with open(args.design) as handle:
    design = json.load(handle)

# Copy the level's RTL and plant the fault
rtl = os.path.join(args.sources, "rtl")
if not os.path.isdir(rtl):
    sys.exit(f"fault_bench: FAIL, no rtl folder in {args.sources}")
shutil.rmtree(args.out, ignore_errors=True)
shutil.copytree(rtl, os.path.join(args.out, "rtl"))
with open(args.patch) as handle:
    result = subprocess.run(["patch", "-s", "-p1", "-d", args.out], stdin=handle)
if result.returncode != 0:
    sys.exit(f"fault_bench: FAIL, {args.patch} does not apply to {rtl}")

# Point the level's RTL files at the copy, and check that the patch changed one of them
prefix = os.path.normpath(rtl) + os.sep
moved = 0
changed = 0
for index, path in enumerate(design["files"]):
    if not os.path.normpath(path).startswith(prefix):
        continue
    copy = os.path.join(args.out, "rtl", os.path.normpath(path)[len(prefix):])
    with open(path) as original, open(copy) as faulty:
        changed += original.read() != faulty.read()
    design["files"][index] = copy
    moved += 1
if moved == 0:
    sys.exit(f"fault_bench: FAIL, {args.design} names no file under {rtl}")
if changed == 0:
    sys.exit(f"fault_bench: FAIL, {args.patch} changes no file that {args.design} names")

# Keep the bench runs that play the test
chosen = [plusargs for plusargs in design["bench"]["plusargs"] if re.search(args.runs, plusargs)]
if not chosen:
    sys.exit(f"fault_bench: FAIL, no bench run of {args.design} matches {args.runs}")
design["bench"]["plusargs"] = chosen

with open(os.path.join(args.out, "design.json"), "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
print(f"fault_bench: {changed} of {moved} RTL files changed by {args.patch}, {len(chosen)} bench runs kept, "
      f"in {args.out}")
