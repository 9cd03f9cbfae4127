# Cells of the clock trees: every buffer or delay cell whose output drives a
# clock net, by master, with count and area, from a database after the tree.
#
# usage: openroad -python tree_cells.py ODB REPORT
import sys
from collections import Counter

import odb

input_odb, report_path = sys.argv[1:3]
db = odb.dbDatabase.create()
odb.read_db(db, input_odb)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

count = Counter()
area = Counter()
for inst in block.getInsts():
    master = inst.getMaster()
    if not master.getName().startswith(("sg13g2_buf_", "sg13g2_dlygate")):
        continue
    outputs = [term.getNet() for term in inst.getITerms() if term.isOutputSignal() and term.getNet() is not None]
    if outputs and all(net.getSigType() == "CLOCK" for net in outputs):
        count[master.getName()] += 1
        area[master.getName()] += master.getWidth() * master.getHeight() / dbu / dbu
if not count:
    sys.exit("tree_cells: no cells drive clock nets")
with open(report_path, "w") as report:
    report.write(f"{'master':20s} {'cells':>7s} {'area um2':>10s}\n")
    for name in sorted(count):
        report.write(f"{name:20s} {count[name]:7d} {area[name]:10.0f}\n")
    report.write(f"{'all':20s} {sum(count.values()):7d} {sum(area.values()):10.0f}\n")
print(f"tree_cells: {sum(count.values())} cells, {sum(area.values()):.0f} um2")
