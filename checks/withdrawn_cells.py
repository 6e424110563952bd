import argparse
import re
import sys

import klayout.db as kdb

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--gds", required=True)
parser.add_argument("--cells", nargs="+", required=True)
arguments = parser.parse_args()
withdrawn = set(arguments.cells)

# instances in the netlist, by master
netlist_counts = dict.fromkeys(sorted(withdrawn), 0)
instances = 0
with open(arguments.netlist) as netlist:
    for line in netlist:
        match = re.match(r"\s*(\S+)\s+(\S+)\s*\(", line)
        if match and match.group(1).startswith("sg13g2_"):
            instances += 1
            if match.group(1) in withdrawn:
                netlist_counts[match.group(1)] += 1
if instances == 0:
    print(f"FAIL withdrawn_cells: no cell instance in {arguments.netlist}")
    sys.exit(1)

# The merged GDS carries the cells that the top calls, so a withdrawn cell there is one in use.
layout = kdb.Layout()
layout.read(arguments.gds)
tops = layout.top_cells()
if len(tops) != 1:
    print(f"FAIL withdrawn_cells: {len(tops)} top cells in {arguments.gds}")
    sys.exit(1)
called = {layout.cell(index).name for index in tops[0].called_cells()}
gds_cells = sorted(withdrawn & called)

for name, count in netlist_counts.items():
    print(f"{name}: {count} in the netlist, {'in' if name in gds_cells else 'not in'} the GDS")
found = sum(netlist_counts.values())
if found or gds_cells:
    print(f"FAIL withdrawn_cells: {found} withdrawn cells in {arguments.netlist}, "
          f"{len(gds_cells)} withdrawn cells called in {arguments.gds}")
    sys.exit(1)
print(f"PASS withdrawn_cells: none of {len(withdrawn)} withdrawn cells among {instances} instances "
      f"and {len(called)} called layouts")
