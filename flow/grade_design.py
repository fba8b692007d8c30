#!/usr/bin/env python3
# ============================================================================
# grade_design.py  Design file of a speed grade
# ============================================================================

import argparse
import json
import sys
import tomllib

parser = argparse.ArgumentParser()
parser.add_argument("--limits", required=True)
parser.add_argument("--sdc", required=True)
parser.add_argument("design")
parser.add_argument("output")
args = parser.parse_args()

with open(args.limits, "rb") as handle:
    limits = tomllib.load(handle)
periods = {clock["name"]: clock["period_ns"] for clock in limits["timing"]["clock"]
           if "func" in clock.get("modes", [])}

with open(args.design) as handle:
    design = json.load(handle)

# Every clock of the design takes the grade's functional period
for clock in design["clocks"]:
    if clock["port"] not in periods:
        sys.exit(f"grade_design: {args.limits} gives no functional period for {clock['port']}")
    clock["period_ns"] = periods[clock["port"]]
    clock["target_ns"] = periods[clock["port"]]
design["flow"]["sdc"] = [args.sdc]

with open(args.output, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
