"""Routed length against the half-perimeter of every routed signal net.

Usage: openroad -python -exit flow/detour_nets.py ODB OUTPUT

Writes a line "routed N" with the count of routed signal nets of two or more
pins, a line "unrouted NAME" for each such net without a wire, and for each
net routed over twice its pins' half-perimeter plus 150 um a line
"detour NAME LENGTH HPWL" in um. flow/check_detours.tcl reads the file and
judges it; the length is read here because odb's Tcl binding returns it as a
pointer.
"""
import sys

import odb
from openroad import Design, Tech

def main():
    database, output = sys.argv[1], sys.argv[2]
    tech = Tech()
    design = Design(tech)
    design.readDb(database)
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    routed = 0
    lines = []
    for net in block.getNets():
        if net.getSigType() != "SIGNAL" or net.isSpecial():
            continue
        points = []
        for term in net.getITerms():
            found, x, y = term.getAvgXY()
            if not found:
                box = term.getInst().getBBox()
                x, y = box.xCenter(), box.yCenter()
            points.append((x, y))
        for term in net.getBTerms():
            box = term.getBBox()
            points.append((box.xCenter(), box.yCenter()))
        if len(points) < 2:
            continue
        wire = net.getWire()
        if wire is None:
            lines.append(f"unrouted {net.getName()}")
            continue
        routed += 1
        length = wire.getLength() / dbu
        xs = [p[0] for p in points]
        ys = [p[1] for p in points]
        hpwl = (max(xs) - min(xs) + max(ys) - min(ys)) / dbu
        if length > 2 * hpwl + 150:
            lines.append(f"detour {net.getName()} {length:.1f} {hpwl:.1f}")
    with open(output, "w") as handle:
        handle.write(f"routed {routed}\n")
        for line in lines:
            handle.write(line + "\n")

main()
