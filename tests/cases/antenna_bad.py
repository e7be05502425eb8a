# ============================================================================
# antenna_bad.py : small GDS with broken and clean antenna nets
# ============================================================================

import os
import sys

import klayout.db as db

output = sys.argv[1]
top_name = sys.argv[2] if len(sys.argv) > 2 else "antenna_bad"

# Kit cells
kit = db.Layout()
kit.read(os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds"))

layout = db.Layout()
layout.dbu = kit.dbu
top = layout.create_cell(top_name)
cells = {}
for name in ("sg13g2_inv_1", "sg13g2_antennanp"):
    cells[name] = layout.create_cell(name)
    cells[name].copy_tree(kit.cell(name))

# Layers
metal = {1: (8, 0), 2: (10, 0), 3: (30, 0), 4: (50, 0), 5: (67, 0)}
via = {1: (19, 0), 2: (29, 0), 3: (49, 0), 4: (66, 0)}
layer = {key: layout.layer(*spec) for key, spec in
         [(("M", n), s) for n, s in metal.items()] + [(("V", n), s) for n, s in via.items()]}
um = int(round(1 / layout.dbu))


def box(kind, level, x1, y1, x2, y2):
    top.shapes(layer[(kind, level)]).insert(db.Box(x1, y1, x2, y2))


def stack(x, y, low, high):
    """Via stack with landing pads from metal `low` up to metal `high`."""
    for level in range(low, high):
        box("V", level, x - 95, y - 95, x + 95, y + 95)
        box("M", level + 1, x - 150, y - 150, x + 150, y + 150)


def place(name, x, y=0):
    top.insert(db.CellInstArray(cells[name].cell_index(), db.Trans(x, y)))
    pin = (480, 1685) if name == "sg13g2_inv_1" else (505, 1700)
    return x + pin[0], y + pin[1]


# Gate and pin areas of the inverter input
inverter = cells["sg13g2_inv_1"]
poly = db.Region(inverter.begin_shapes_rec(layout.layer(5, 0)))
activ = db.Region(inverter.begin_shapes_rec(layout.layer(1, 0)))
gate_area = (poly & activ).area()
pin_area = db.Region(db.Box(310, 1520, 625, 1850)).area()

# Long Metal5 wire, no diode
x, y = place("sg13g2_inv_1", 0)
stack(x, y, 1, 5)
box("M", 5, x - 150, y, x + 150, y + 400 * um)

# Long Metal3 wire, diode joined only through Metal5
x, y = place("sg13g2_inv_1", 20 * um)
dx, dy = place("sg13g2_antennanp", 40 * um, 500 * um)
stack(x, y, 1, 3)
box("M", 3, x - 150, y, x + 150, dy)
stack(x, dy, 3, 5)
stack(dx, dy, 1, 5)
box("M", 5, x - 150, dy - 150, dx + 150, dy + 150)

# Metal2 wire at a ratio of 210
x, y = place("sg13g2_inv_1", 100 * um)
length = (210 * gate_area - pin_area) // 300
stack(x, y, 1, 2)
top.shapes(layer[("M", 2)]).insert(db.Box(x - 150, y - 150, x + 150, y - 150 + length))

# Long Metal3 wire, diode beside the gate on Metal2
x, y = place("sg13g2_inv_1", 140 * um)
dx, dy = place("sg13g2_antennanp", 145 * um)
stack(x, y, 1, 3)
stack(dx, y, 1, 2)
box("M", 2, x - 150, y - 150, dx + 150, y + 150)
box("M", 3, x - 150, y, x + 150, y + 500 * um)

layout.write(output)
print(f"{output}: gate area {gate_area * layout.dbu ** 2:.4f} um2, top cell {top_name}")
