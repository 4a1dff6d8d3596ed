# TopMetal2 spacing cases

import os
import sys

import klayout.db as db

folder = sys.argv[1]
os.makedirs(folder, exist_ok=True)


# Draw the boxes of one case in um on layer 134/0
def write(name, boxes):
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("tm2_case")
    layer = layout.layer(134, 0)
    for x0, y0, x1, y1 in boxes:
        cell.shapes(layer).insert(db.DBox(x0, y0, x1, y1))
    layout.write(os.path.join(folder, f"{name}.gds"))
    print(f"wrote {folder}/{name}.gds")


# Place lines that keep the rule
# Two 10 um straps 6 um apart, 2 um lines 3 um apart, a 10 um strap with a neighbour 3 um away over only
# 40 um, and two 5.0 um lines 3 um apart, which are not wider than 5 um.
clean = [
    (0, 0, 1000, 10), (0, 16, 1000, 26),
    (0, 100, 300, 102), (0, 105, 300, 107),
    (0, 200, 1000, 210), (100, 213, 140, 215),
    (0, 300, 500, 305), (0, 308, 500, 313),
]
write("clean", clean)

# Bring two straps to 4.5 um over 100 um
write("close", clean + [(0, 400, 100, 410), (0, 414.5, 100, 424.5)])
