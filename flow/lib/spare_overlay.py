import sys

import klayout.lay as lay

base_file, spares_file, empty_file, out_file = sys.argv[1:5]
base = lay.PixelBuffer.read_png(base_file)
spares = lay.PixelBuffer.read_png(spares_file)
empty = lay.PixelBuffer.read_png(empty_file)
if not (base.width() == spares.width() == empty.width() and base.height() == spares.height() == empty.height()):
    sys.exit("spare picture: the three images differ in size")

# spare cells in orange over the layout
marked = 0
for y in range(base.height()):
    for x in range(base.width()):
        if spares.pixel(x, y) != empty.pixel(x, y):
            base.set_pixel(x, y, 0xffff8c00)
            marked += 1
if marked == 0:
    sys.exit("spare picture: no spare cell drawn")
base.write_png(out_file)
print(f"spare picture: {marked} pixels marked in {out_file}")
