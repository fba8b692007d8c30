#!/usr/bin/env python3
# ============================================================================
# write_gds.py  Rewrite a stream file without time stamps
# ============================================================================

import sys

import klayout.db as db

if len(sys.argv) != 3:
    sys.exit("usage: write_gds.py IN.gds OUT.gds")
source, target = sys.argv[1:]

layout = db.Layout()
layout.read(source)
if layout.cells() == 0:
    sys.exit(f"write_gds: no cells in {source}")

# The writer stamps the library and every cell with the time by default, so
# two streams of one layout would differ. Dates are written as zero instead.
options = db.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_write_timestamps = False
layout.write(target, options)

print(f"write_gds: {target}, {layout.cells()} cells, no time stamps")
