# ============================================================================
# wells_bad.py : two untied NWells closer than NW.b1 allows
# ============================================================================

import sys

import klayout.db as db

output = sys.argv[1]
top_name = sys.argv[2] if len(sys.argv) > 2 else "wells_bad"

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell(top_name)
nwell = layout.layer(31, 0)

# Each well is a net of its own, 1.0 um apart against 1.8
for x in (0.0, 11.0):
    top.shapes(nwell).insert(db.DBox(x, 0.0, x + 10.0, 5.0))

layout.write(output)
