# ============================================================================
# frozen_except.py  Cells that an ECO removes, as a frozen except list
# ============================================================================

import argparse
import fnmatch
import re


def components(path):
    names = set()
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                names.add(line.split()[1].replace("\\", ""))
    return names


def order(name):
    match = re.match(r"([A-Za-z_]*?)(\d+)(_?)$", name)
    return (match.group(1), int(match.group(2))) if match else (name, 0)


parser = argparse.ArgumentParser()
parser.add_argument("--start", required=True, help="DEF of the frozen design")
parser.add_argument("--final", required=True, help="DEF after the ECO")
parser.add_argument("--pattern", action="append", default=[], help="entry kept ahead of the names")
args = parser.parse_args()

# Fill and tap cells are placed again by the ECO and are not judged
removed = [name for name in components(args.start) - components(args.final)
           if not re.match(r"(FILLER|TAP|DECAP)", name)]
names = sorted((name for name in removed
                if not any(fnmatch.fnmatchcase(name, pattern) for pattern in args.pattern)), key=order)

items = [f'"{entry}"' for entry in args.pattern + names]
lines = []
line = "except = ["
for item in items:
    if len(line) + len(item) + 2 > 88:
        lines.append(line.rstrip())
        line = "          "
    line += item + ", "
lines.append(line.rstrip().rstrip(",") + "]")
print("\n".join(lines))
