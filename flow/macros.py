# SRAM placement, keep-outs and rows around the SRAMs
import os
import re
import sys

import odb
from openroad import Design, Tech

SRAM = "RM_IHPSG13_1P_256x48_c2_bm_bist"
MIN_CHANNEL = 80.0
PIN_SIDE_HALO = 3.78
OTHER_SIDE_HALO = 7.56
MIN_ROW_WIDTH = 14.0
CHANNEL_DENSITY = 50.0

# Bands of the data flow, the first matching pattern wins
# Lane control goes with the middle band units whose rows, positions and
# settings it keeps, and the BIST lane stages with the SRAMs.
BANDS = [
    ("middle", r"gen_lane\[\d+\]\.u_lane\.u_(vaccum|rowbuf|vinterp|hinterp|normalize|ctrl)\."),
    ("middle", r"u_bist_if\.gen_lane\[\d+\]\."),
    ("south", r"u_bist_if\."),
    ("north", r""),
]

# The BIST pin stage is small, but its outputs (about 110 nets) run along the
# south band to a lower channel on Metal3 and Metal5. Twelve rows give each
# layer about 100 tracks there, room for them at half use.
MIN_SOUTH_ROWS = 12

input_odb, output_odb = sys.argv[1], sys.argv[2]
tech = Tech()
design = Design(tech)
design.readDb(input_odb)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
row_height = block.getRows()[0].getSite().getHeight()
site_width = block.getRows()[0].getSite().getWidth()


def um(value):
    return value / dbu


def to_dbu(value):
    return int(round(value * dbu))


def plain(name):
    return name.replace("\\", "")


def band_of(name):
    for band, pattern in BANDS:
        if re.search(pattern, name):
            return band


# Band of every standard cell
# Flops, clock gates and macros carry their unit in their names. Logic from
# ABC does not, so a gate takes the band of the nearest named cell that it
# feeds, found by walking back from the named cells one level at a time.
srams = {}
band = {}
for inst in block.getInsts():
    name = plain(inst.getName())
    if inst.getMaster().getName() == SRAM:
        srams[name] = inst
    elif not name.startswith("_") and not name.startswith("tie"):
        band[inst.getId()] = band_of(name)

input_nets = {}
for inst in block.getInsts():
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is not None and iterm.isInputSignal():
            input_nets.setdefault(inst.getId(), set()).add(net.getId())

net_driver = {}
for inst in block.getInsts():
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is not None and iterm.isOutputSignal():
            net_driver[net.getId()] = inst.getId()

frontier = list(band)
while frontier:
    following = []
    for inst_id in frontier:
        for net_id in input_nets.get(inst_id, ()):
            source = net_driver.get(net_id)
            if source is not None and source not in band:
                band[source] = band[inst_id]
                following.append(source)
    frontier = following

area = {"north": 0.0, "middle": 0.0, "south": 0.0}
for inst in block.getInsts():
    master = inst.getMaster()
    if master.getName() != SRAM:
        cell_area = um(master.getWidth()) * um(master.getHeight())
        area[band.get(inst.getId(), "north")] += cell_area

# Arrangement
# Rows of macros need the macros side by side with a usable channel between
# neighbours. A narrower core takes facing pairs turned by 90 degrees.
lanes = len(srams) // 2
column_sums = [srams[f"gen_lane[{lane}].u_lane.u_vaccum.u_column_sums.u_macro"] for lane in range(lanes)]
row_buffers = [srams[f"gen_lane[{lane}].u_lane.u_rowbuf.u_row_buffer.u_macro"] for lane in range(lanes)]
master = column_sums[0].getMaster()
macro_width, macro_height = master.getWidth(), master.getHeight()
core_width, core_height = core.dx(), core.dy()
rows_fit = um(core_width) >= lanes * um(macro_width) + MIN_CHANNEL * (lanes - 1)


def snap_down(value, origin, pitch):
    return origin + (value - origin) // pitch * pitch


def snap_nearest(value, origin, pitch):
    return origin + int(round((value - origin) / pitch)) * pitch


placements = []
if rows_fit:
    # Rows: column sums at R0 (pins south) over row buffers at MX (pins
    # north), bit i of both at one x. The height that the two macro rows
    # leave is shared out in proportion to each band's cell area, so that all
    # bands have the same cell density, with a floor on the south band.
    free = core_height - 2 * macro_height
    total = sum(area.values())
    south = max(free * area["south"] / total, MIN_SOUTH_ROWS * row_height)
    middle = (free - south) * area["middle"] / (area["middle"] + area["north"])
    lower_y = snap_nearest(core.yMin() + south, core.yMin(), row_height)
    upper_y = snap_nearest(lower_y + macro_height + middle, core.yMin(), row_height)
    channel = (core_width - lanes * macro_width) / max(lanes - 1, 1)
    for lane in range(lanes):
        x = core.xMin() + lane * (macro_width + channel)
        x = min(snap_nearest(x, core.xMin(), site_width), snap_down(core.xMax() - macro_width, core.xMin(), site_width))
        placements.append((column_sums[lane], x, upper_y, "R0"))
        placements.append((row_buffers[lane], x, lower_y, "MX"))
    arrangement = "rows"
    heights = {"north": core.yMax() - upper_y - macro_height, "middle": upper_y - lower_y - macro_height,
               "south": lower_y - core.yMin()}
else:
    # Facing pairs: column sums at R90 (pins east) and row buffers at MXR90
    # (pins west), bit i of both at one y. All macros stand evenly spaced
    # with the outer ones flush, so a pair's inner band, which holds its
    # slices, is as wide as a channel between pairs. The north and south
    # bands share the height above and below by their cell areas.
    gap = (core_width - 2 * lanes * macro_height) // (2 * lanes - 1)
    if gap < to_dbu(MIN_CHANNEL):
        raise SystemExit(f"macros: {2 * lanes} macros leave {um(gap):.1f} um between them, under {MIN_CHANNEL} um")
    free = core_height - macro_width
    south = max(free * area["south"] / (area["south"] + area["north"]), MIN_SOUTH_ROWS * row_height)
    y = snap_nearest(core.yMin() + south, core.yMin(), row_height)
    for lane in range(lanes):
        left = snap_nearest(core.xMin() + 2 * lane * (macro_height + gap), core.xMin(), site_width)
        right = snap_nearest(core.xMin() + (2 * lane + 1) * (macro_height + gap), core.xMin(), site_width)
        right = min(right, snap_down(core.xMax() - macro_height, core.xMin(), site_width))
        placements.append((column_sums[lane], left, y, "R90"))
        placements.append((row_buffers[lane], right, y, "MXR90"))
    arrangement = "facing pairs"
    heights = {"north": core.yMax() - y - macro_width, "middle": macro_width, "south": y - core.yMin()}

# The Python binding refuses FIXED, and LOCKED is the same status in DEF.
for inst, x, y, orient in placements:
    inst.setOrient(orient)
    inst.setLocation(int(x), int(y))
    inst.setPlacementStatus("LOCKED")


# Keep-outs
# One row on the pin side leaves the router room to fan out from the pins
# while the slice registers stay close. The other sides keep two rows clear.
def keep_out(inst):
    box = inst.getBBox()
    halo = {side: to_dbu(OTHER_SIDE_HALO) for side in ("west", "south", "east", "north")}
    pin_side = {"R0": "south", "MX": "north", "R90": "east", "MXR90": "west"}[inst.getOrient()]
    halo[pin_side] = to_dbu(PIN_SIDE_HALO)
    return (box.xMin() - halo["west"], box.yMin() - halo["south"], box.xMax() + halo["east"], box.yMax() + halo["north"])


keep_outs = [keep_out(inst) for inst, _, _, _ in placements]
for x_min, y_min, x_max, y_max in keep_outs:
    odb.dbBlockage_create(block, max(x_min, core.xMin()), max(y_min, core.yMin()),
                          min(x_max, core.xMax()), min(y_max, core.yMax()))

# Channels
# Between neighbouring macros the north-south wiring has only Metal2 and
# Metal4, so cells there are held to half density.
channels = []
if arrangement == "rows":
    for level in (0, 1):
        row_of_macros = sorted(keep_outs[level::2])
        for west, east in zip(row_of_macros, row_of_macros[1:]):
            channels.append((west[2], max(west[1], core.yMin()), east[0], min(west[3], core.yMax())))
else:
    pairs = [(keep_outs[2 * lane], keep_outs[2 * lane + 1]) for lane in range(lanes)]
    for (_, west), (east, _) in zip(pairs, pairs[1:]):
        channels.append((west[2], west[1], east[0], west[3]))
for x_min, y_min, x_max, y_max in channels:
    blockage = odb.dbBlockage_create(block, x_min, y_min, x_max, y_max)
    blockage.setMaxDensity(CHANNEL_DENSITY)

# Rows around the macros
# Rows are cut out under each keep-out, and pieces shorter than 14 um are
# dropped, since no useful cell group fits them.
for row in list(block.getRows()):
    box = row.getBBox()
    origin = box.xMin()
    blocked = sorted((snap_down(x_min, origin, site_width), snap_down(x_max + site_width - 1, origin, site_width))
                     for x_min, y_min, x_max, y_max in keep_outs if y_min < box.yMax() and y_max > box.yMin())
    if not blocked:
        continue
    pieces = []
    start = origin
    for x_min, x_max in blocked:
        pieces.append((start, x_min))
        start = max(start, x_max)
    pieces.append((start, box.xMax()))
    name, site, orient = row.getName(), row.getSite(), row.getOrient()
    odb.dbRow_destroy(row)
    for index, (start, end) in enumerate(pieces):
        if end - start >= to_dbu(MIN_ROW_WIDTH):
            odb.dbRow_create(block, f"{name}_{index}", site, start, box.yMin(), orient, "HORIZONTAL",
                             (end - start) // site_width, site_width)

# Report
reports = os.path.join(os.path.dirname(output_odb), "reports")
with open(os.path.join(reports, "macros.rpt"), "w") as report:
    report.write(f"arrangement  {arrangement} ({lanes} lanes, core {um(core_width):.2f} x {um(core_height):.2f} um)\n")
    for name in ("north", "middle", "south"):
        report.write(f"band         {name:7s} {area[name]:10.0f} um2 of cells, {um(heights[name]):8.2f} um high\n")
    for inst, x, y, orient in placements:
        report.write(f"macro        {plain(inst.getName()):55s} {orient:6s} ({um(x):9.3f}, {um(y):9.3f})\n")
    for x_min, y_min, x_max, y_max in channels:
        report.write(f"channel      x {um(x_min):9.3f} to {um(x_max):9.3f} ({um(x_max - x_min):7.2f} um between keep-outs), "
                     f"y {um(y_min):9.3f} to {um(y_max):9.3f}\n")

design.writeDb(output_odb)
