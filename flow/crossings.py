# Signal nets that cross an SRAM, by unit
#
# Metal1 to Metal4 are blocked over the SRAMs, so a net with pins on both sides
# of one (north and south of it, within its x span) routes round its end. The
# specification takes some buses through the channels on purpose: the column
# sums from the prescaler to the accumulator, the normalized pixel to the
# packer, and the BIST bus from the pin registers to each lane's stage. Every
# other crossing net is counted by the lane units that it joins, its scan data
# pins aside. Chain hops and the scan enable tree are counted apart.
#
# Cells from ABC take the unit of the nearest named cell that they feed
# (flow/cell_units.py).
#
# usage: openroad -python crossings.py ODB REPORT
import re
import sys
from collections import Counter

import odb

from cell_units import cell_units

LANE_UNITS = ("u_vaccum", "u_ctrl", "u_vinterp", "u_hinterp", "u_normalize")
# Unit pairs of the buses that the specification takes through the channels
CHANNEL_BUSES = [{"u_hscale", "u_vaccum"}, {"u_normalize", "u_pack"}]

input_odb, report_path = sys.argv[1:3]
db = odb.dbDatabase.create()
odb.read_db(db, input_odb)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()


unit = cell_units(block, r"(gen_lane\[\d+\]\.u_lane\.u_\w+|u_bist_if|u_\w+)")

srams = []
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        box = inst.getBBox()
        srams.append((inst.getName().replace("\\", ""), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
if not srams:
    sys.exit("crossings: no SRAMs in the database")

counts = Counter()
examples = {}
total = 0
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND", "CLOCK"):
        continue
    pins = []
    for iterm in net.getITerms():
        found, x, y = iterm.getAvgXY()
        if not found:
            sys.exit(f"crossings: no position for a pin of {net.getName()}")
        pins.append((x, y, iterm.getInst(), iterm.getMTerm().getName() == "SCD"))
    for name, x_min, y_min, x_max, y_max in srams:
        north = [scan for x, y, _, scan in pins if y > y_max and x_min < x < x_max]
        south = [scan for x, y, _, scan in pins if y < y_min and x_min < x < x_max]
        if not (north and south):
            continue
        total += 1
        sram = name.split(".")[0] + (" column sums" if "column_sums" in name else " row buffer")
        # A register output that crosses only to the next register of its
        # scan chain is counted as a chain hop.
        if all(north) or all(south):
            key = ("scan chain", sram, "")
            counts[key] += 1
            examples.setdefault(key, net.getName())
            continue
        driver = net.getFirstOutput()
        if driver is not None and driver.getInst().getName().startswith("scan_en"):
            key = ("scan enable", sram, "")
            counts[key] += 1
            examples.setdefault(key, net.getName())
            continue
        units = {unit.get(inst.getId(), "port logic") for _, _, inst, scan in pins if not scan}
        short = {re.sub(r"^gen_lane\[\d+\]\.u_lane\.", "", u) for u in units}
        lane_units = sorted(u for u in units if u.split(".")[-1] in LANE_UNITS)
        if "u_bist_if" in short or any(short == bus for bus in CHANNEL_BUSES):
            kind = "channel bus"
        elif lane_units:
            kind = "lane logic"
        else:
            kind = "other"
        key = (kind, sram, ", ".join(sorted(units)))
        counts[key] += 1
        examples.setdefault(key, net.getName())

lane_logic = sum(count for (kind, _, _), count in counts.items() if kind == "lane logic")
with open(report_path, "w") as report:
    report.write(f"SRAM-crossing signal nets: {total}, of them lane logic: {lane_logic}\n")
    report.write(f"{'nets':>5s}  {'kind':12s} {'SRAM':26s} units (example net)\n")
    for key, count in sorted(counts.items(), key=lambda item: (item[0][0], -item[1])):
        kind, sram, units = key
        report.write(f"{count:5d}  {kind:12s} {sram:26s} {units} ({examples[key]})\n")
print(f"crossings: {total} SRAM-crossing nets, {lane_logic} of lane logic")
