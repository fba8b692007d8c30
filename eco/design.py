#!/usr/bin/env python3
# ============================================================================
# design.py  Design file of an ECO from the frozen one
# ============================================================================

import json
import os
import sys

frozen, source, out = sys.argv[1:4]
additions = sys.argv[4] if len(sys.argv) > 4 else None

with open(frozen) as handle:
    design = json.load(handle)


def moved(path):
    patched = os.path.join(source, path)
    if not os.path.exists(patched):
        sys.exit(f"design.py: {patched} is missing from the patched copy")
    return patched


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["model"] = moved(design["model"])

# Runs that the ECO's test patch adds
if additions:
    with open(additions) as handle:
        extra = json.load(handle)
    design["bench"]["plusargs"] += extra.get("plusargs", [])

with open(out, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
