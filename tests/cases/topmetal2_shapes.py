import argparse

import klayout.db as db

# TopMetal2 rectangles in um (x0, y0, x1, y1), added to the top cell of a good layout
cases = {
    "rectangle": [(100, 100, 110, 110)],
    "wide_pair": [(100, 200, 106, 260), (109, 200, 115, 260)],
    "wide_apart": [(100, 300, 106, 360), (112, 300, 118, 360)],
    "narrow_pair": [(100, 400, 104, 460), (107, 400, 111, 460)],
    "short_pair": [(100, 500, 106, 540), (109, 500, 115, 540)],
}

# this case draws into a kit cell instead of the top cell
kit_cases = {"in_kit_cell": ("sg13g2_inv_1", [(0.2, 0.2, 0.6, 0.6)])}

parser = argparse.ArgumentParser()
parser.add_argument("good")
parser.add_argument("bad")
parser.add_argument("--case", choices=sorted(cases) + sorted(kit_cases), required=True)
arguments = parser.parse_args()

layout = db.Layout()
layout.read(arguments.good)
# TopMetal2 drawing
layer = layout.layer(134, 0)
if arguments.case in kit_cases:
    name, boxes = kit_cases[arguments.case]
    cell = layout.cell(name)
else:
    boxes = cases[arguments.case]
    cell = layout.top_cell()
for box in boxes:
    cell.shapes(layer).insert(db.DBox(*box))
layout.write(arguments.bad)
