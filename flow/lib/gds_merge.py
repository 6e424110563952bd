import os
import sys

import pya

# arguments given with -rd
technology_file = globals()["technology"]
def_file = globals()["def_file"]
gds_file = globals()["gds_file"]
top_name = globals()["top"]
lef_files = globals()["lef_files"].split()
cell_libraries = globals()["cell_gds"].split()

technology = pya.Technology()
technology.load(technology_file)
options = technology.load_layout_options
config = options.lefdef_config
config.read_lef_with_def = False
config.lef_files = lef_files
config.map_file = os.path.join(os.path.dirname(technology_file), config.map_file)

# cells and macros come from their own layouts, the wiring from the DEF
libraries = []
library_cells = set()
for path in cell_libraries:
    library = pya.Layout()
    library.read(path)
    libraries.append(library)
    library_cells.update(cell.name for cell in library.each_cell())
config.macro_layouts = libraries

layout = pya.Layout()
layout.read(def_file, options)

tops = [cell.name for cell in layout.top_cells()]
if tops != [top_name]:
    sys.exit(f"expected the single top cell {top_name}, found {tops}")
top = layout.top_cell()

# Every placed master must come from a layout: one from a LEF abstract has no devices.
used = set()
for instance in top.each_inst():
    used.add(instance.cell.name)
via_prefix = "VIA_"
missing = sorted(name for name in used if name not in library_cells and not name.startswith(via_prefix))
if missing:
    sys.exit(f"masters without a layout: {missing[:10]}")

# signal vias must be there, or the technology LEF was not found
via1 = layout.find_layer(19, 0)
if via1 is None or top.begin_shapes_rec(via1).at_end():
    sys.exit("no Via1 shapes: the wiring lost its vias")

save_options = pya.SaveLayoutOptions()
save_options.format = "GDS2"
layout.write(gds_file, save_options)
print(f"wrote {gds_file}: {len(used)} masters, top cell {top_name}")
