#!/usr/bin/env python3
# ============================================================================
# grade_sdc.py  Constraints of a speed grade from the 850 MHz ones
# ============================================================================

import argparse
import pathlib
import re
import sys
import tomllib

parser = argparse.ArgumentParser()
parser.add_argument("--base-limits", required=True)
parser.add_argument("--grade-limits", required=True)
parser.add_argument("--grade", required=True)
parser.add_argument("source")
parser.add_argument("output")
args = parser.parse_args()


def functional_periods(path):
    with open(path, "rb") as handle:
        limits = tomllib.load(handle)
    return {clock["name"]: clock["period_ns"] for clock in limits.get("timing", {}).get("clock", [])
            if "func" in clock.get("modes", [])}


def picoseconds(period_ns):
    return f"{period_ns * 1000:.1f}".rstrip("0").rstrip(".")


base = functional_periods(args.base_limits)
grade = functional_periods(args.grade_limits)
if not base or set(base) != set(grade):
    sys.exit(f"grade_sdc: clocks differ between the limits ({sorted(base)} against {sorted(grade)})")

source = pathlib.Path(args.source)
lines = source.read_text().splitlines()
if len(lines) < 3 or not lines[0].startswith("# ====") or not lines[1].startswith(f"# {source.name} "):
    sys.exit(f"grade_sdc: {source} does not start with its banner")

# Each functional period is replaced where it stands as a whole number, in
# the clock definitions and in the budgets taken as a share of it.
body = "\n".join(lines[3:]) + "\n"
replaced = 0
for name, period_ns in base.items():
    pattern = re.compile(r"(?<![\w.])" + re.escape(picoseconds(period_ns)) + r"(?![\w.])")
    body, count = pattern.subn(picoseconds(grade[name]), body)
    replaced += count

output = pathlib.Path(args.output)
description = lines[1][len(f"# {source.name}"):].strip()
header = [
    lines[0],
    f"# {output.name}  {description}, {args.grade} MHz",
    lines[2],
    "",
    f"# Written by flow/grade_sdc.py from {source.name}, with the functional",
    f"# clock periods of the {args.grade} MHz grade ({replaced} replaced). Edit that",
    "# file and run make grade-sdc.",
]
output.write_text("\n".join(header) + "\n" + body)
print(f"grade_sdc: {output} from {source}, {replaced} period figures replaced")
