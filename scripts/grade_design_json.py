#!/usr/bin/env python3
"""Design description of a speed grade"""

import json
import sys

if len(sys.argv) != 6:
    sys.exit("usage: grade_design_json.py IN_JSON OUT_JSON CLOCK_PORT PERIOD_NS SDC")
in_json, out_json, port, period, sdc = sys.argv[1:]

with open(in_json) as handle:
    design = json.load(handle)

# Set the clock's period and target
clocks = [clock for clock in design["clocks"] if clock["port"] == port]
if len(clocks) != 1:
    sys.exit(f"grade_design_json: {len(clocks)} clocks on port {port} in {in_json}")
clocks[0]["period_ns"] = float(period)
clocks[0]["target_ns"] = float(period)

# Point the flow at the grade's constraints
design["flow"]["sdc"] = [sdc]

with open(out_json, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
print(f"grade_design_json: {port} at {float(period)} ns, constraints {sdc}, in {out_json}")
