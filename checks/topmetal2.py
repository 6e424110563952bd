import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--layer-map", required=True)
parser.add_argument("--kit-gds", nargs="+", required=True)
arguments = parser.parse_args()


def fail(text):
    print(f"FAIL topmetal2: {text}")
    sys.exit(1)


def gds_layers(name):
    numbers = set()
    with open(arguments.layer_map) as lines:
        for line in lines:
            fields = line.split()
            if len(fields) == 4 and fields[0] == name:
                numbers.add((int(fields[2]), int(fields[3])))
    if not numbers:
        fail(f"no {name} in {arguments.layer_map}")
    return numbers


top_metal_2 = gds_layers("TopMetal2")
top_metal_1 = gds_layers("TopMetal1")

layout = db.Layout()
try:
    layout.read(arguments.gds)
except RuntimeError as error:
    fail(f"cannot read {arguments.gds}: {error}")
if len(layout.top_cells()) != 1:
    fail(f"{arguments.gds} has {len(layout.top_cells())} top cells")
top = layout.top_cell()
um = layout.dbu

# cells of the kit, and every cell below them, carry their own layers
kit_names = set()
for path in arguments.kit_gds:
    library = db.Layout()
    library.read(path)
    kit_names.update(cell.name for cell in library.each_cell())
kit_cells = set()
for cell in layout.each_cell():
    if cell.name in kit_names:
        kit_cells.add(cell.cell_index())
        kit_cells.update(cell.called_cells())
if not kit_cells:
    fail(f"no cell of the kit in {arguments.gds}")


def count(numbers, inside_kit):
    total = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) not in numbers:
            continue
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            if (shapes.cell_index() in kit_cells) == inside_kit:
                total += 1
            shapes.next()
    return total


# The supply straps are on TopMetal1, so a layout without it was not read right.
if count(top_metal_1, False) + count(top_metal_1, True) == 0:
    fail(f"no shape on TopMetal1 in {arguments.gds}")
own = count(top_metal_2, False)
kit = count(top_metal_2, True)

# TM2.bR: 5 um between TopMetal2 lines where one is wider than 5 um and they run side by side for over 50 um
metal = db.Region()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if (info.layer, info.datatype) in top_metal_2:
        metal.insert(db.Region(top.begin_shapes_rec(index)))
metal.merge()
half = int(round(2.5 / um))
wide = metal.sized(-half - 1).sized(half + 1) & metal
pairs = metal.space_check(int(round(5.0 / um)), False, db.Metrics.Projection, None, int(round(50.0 / um)) + 1)
close = 0
for pair in pairs.each():
    if db.Edges([pair.first, pair.second]).interacting(wide).count() > 0:
        close += 1

figure = (f"{own} TopMetal2 shape{'' if own == 1 else 's'} outside the kit's cells, {kit} inside them, "
          f"{close} pair{'' if close == 1 else 's'} closer than TM2.bR allows")
if own or close:
    fail(figure)
print(f"PASS topmetal2: {figure}")
