"""Figures for the compact derivative's floorplan plan, read off a routed DEF of release 1.0.

usage: python3 flow/schist_ttm_compact/plan_figures.py DEF LEF... > REPORT

It prints the standard-cell area in each area of the 1.0 floorplan (west area, pair band, channels,
east strip, south region), and the routed nets that cross each macro row, binned by the gap they cross
in. A net counts once in a gap however many of its wires cross there.
"""
import re
import sys


def lef_sizes(paths):
    sizes, blocks = {}, set()
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
            elif name and words[:2] == ["CLASS", "BLOCK"]:
                blocks.add(name)
    return sizes, blocks


def main():
    def_path, lefs = sys.argv[1], sys.argv[2:]
    sizes, blocks = lef_sizes(lefs)
    text = open(def_path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rows = [tuple(float(v) / units for v in m.groups()) for m in
            re.finditer(r"^ROW \S+ \S+ (\d+) (\d+)", text, re.M)]
    if not rows:
        sys.exit("no rows in " + def_path)
    core_x0 = min(r[0] for r in rows)
    core_y0 = min(r[1] for r in rows)
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]

    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    macros, cells = [], []
    for m in re.finditer(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", components):
        name, master, x, y, orient = m.group(1), m.group(2), float(m.group(3)) / units, float(m.group(4)) / units, m.group(5)
        if master not in sizes:
            sys.exit("no LEF size for " + master)
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        if master in blocks:
            macros.append((master, x, y, x + w, y + h))
        elif not master.startswith("sg13g2_fill") and "decap" not in master:
            cells.append((x + w / 2, y + h / 2, w * h))
    if len(macros) != 8:
        sys.exit("expected 8 macros, found %d" % len(macros))

    by_master = {}
    for macro in macros:
        by_master.setdefault(macro[0], []).append(macro)
    upper, lower = sorted(by_master.values(), key=lambda boxes: -boxes[0][2])
    upper.sort(key=lambda b: b[1])
    lower.sort(key=lambda b: b[1])
    west_x = min(b[1] for b in macros)
    east_x = max(b[3] for b in macros)
    band = (max(b[4] for b in lower), min(b[2] for b in upper))
    south_top = min(b[2] for b in lower)

    def area_of(x, y):
        if y < south_top:
            return "south region"
        if x < west_x:
            return "west area"
        if x > east_x:
            return "east strip"
        if band[0] <= y <= band[1]:
            for left, right in zip(upper, upper[1:]):
                if left[3] < x < right[1]:
                    return "band, channels"
            return "pair band"
        for left, right in zip(upper + lower, upper[1:] + lower[1:]):
            if left[3] < x < right[1]:
                return "channels"
        return "macro rows"

    areas = {}
    for x, y, a in cells:
        key = area_of(x, y)
        areas[key] = areas.get(key, 0.0) + a
    print("die %.2f x %.2f um, core from (%.2f, %.2f) um" % (die[2], die[3], core_x0, core_y0))
    print("columns from x = %.1f to %.1f um, pair band y = %.1f to %.1f um, south region below y = %.1f um"
          % (west_x, east_x, band[0], band[1], south_top))
    total = sum(areas.values())
    for key in sorted(areas):
        print("cells in %-16s %12.1f um2 %6.1f %%" % (key, areas[key], 100 * areas[key] / total))
    print("cells in %-16s %12.1f um2" % ("all", total))

    # Routed wires of signal nets. The demand on a gap is what crosses a horizontal cut through it, so a
    # net counts in a gap where one of its vertical wires there crosses the row's middle height.
    nets = text[text.index("\nNETS"):text.index("END NETS")]
    segment = re.compile(r"(?:ROUTED|NEW) (Metal\d) \( (\d+) (\d+)(?: \d+)? \) \( (\*|\d+) (\*|\d+)(?: \d+)? \)")
    wires = []
    for block in nets.split("\n    - ")[1:]:
        if "+ USE POWER" in block or "+ USE GROUND" in block:
            continue
        name = block.split()[0]
        for m in segment.finditer(block):
            layer, xa, ya, xb, yb = m.groups()
            xa, ya = float(xa) / units, float(ya) / units
            xb = xa if xb == "*" else float(xb) / units
            yb = ya if yb == "*" else float(yb) / units
            wires.append((name, layer, min(xa, xb), min(ya, yb), max(xa, xb), max(ya, yb)))
    for label, row in (("histogram row", upper), ("lookup row", lower)):
        middle = (row[0][2] + row[0][4]) / 2
        gaps = [("west", core_x0, row[0][1])]
        gaps += [("channel %d" % i, a[3], b[1]) for i, (a, b) in enumerate(zip(row, row[1:]), 1)]
        gaps += [("east", row[-1][3], die[2])]
        counts = {g[0]: set() for g in gaps}
        for name, layer, x0, y0, x1, y1 in wires:
            if layer in ("Metal2", "Metal4") and x0 == x1 and y0 < middle < y1:
                for gap, gx0, gx1 in gaps:
                    if gx0 <= x0 <= gx1:
                        counts[gap].add(name)
        print("%s, middle at y = %.1f um" % (label, middle))
        for gap, gx0, gx1 in gaps:
            print("  %-10s x %7.1f to %7.1f (%6.1f um): %4d nets" % (gap, gx0, gx1, gx1 - gx0, len(counts[gap])))

    # every net with a wire east of the columns above the south region, whatever its direction
    strip = {name for name, layer, x0, y0, x1, y1 in wires if x1 > east_x and y1 > south_top}
    print("nets with a wire in the strip above the south region: %d" % len(strip))


if __name__ == "__main__":
    main()
