# Slice placement of the lane datapath registers
import csv
import re
import sys
from collections import namedtuple

import odb

Register = namedtuple("Register", "name pattern macro pin fraction width")
Target = namedtuple("Target", "lane register bit position inst x y")

# Slice registers, from the upper SRAM down to the lower one. Each entry gives the
# register's name in the lane and a pattern that also takes the names of earlier RTL,
# the macro and pin whose x sets the slice (None places it between the macros), its
# fraction bits and its bits per channel.
REGISTERS = [
    Register("u_vaccum.read_data", r"u_vaccum\.read_data", "column_sums", "A_DOUT", 0, 16),
    Register("u_vaccum.write_data", r"u_vaccum\.write_data", "column_sums", "A_DIN", 0, 16),
    Register("u_vaccum.held_sum", r"u_vaccum\.held_sum", "column_sums", "A_DIN", 0, 12),
    Register("u_vaccum.arrival_sum", r"u_vaccum\.arrival_sum", "column_sums", "A_DIN", 0, 12),
    Register("u_vinterp.current", r"u_vinterp\.current", None, None, 0, 16),
    Register("u_vinterp.weighted_previous", r"u_vinterp\.weighted_previous", None, None, 4, 20),
    Register("u_vinterp.vert_data", r"u_vinterp\.vert_data(_q)?", None, None, 4, 21),
    Register("u_hinterp.previous", r"u_hinterp\.previous", None, None, 4, 21),
    Register("u_hinterp.weighted_previous", r"u_hinterp\.weighted_previous", None, None, 8, 24),
    Register("u_hinterp.pix_data", r"u_hinterp\.pix_data(_q)?", None, None, 8, 24),
    Register("u_rowbuf.write_data", r"u_rowbuf\.write_data", "row_buffer", "A_DIN", 0, 16),
    Register("u_rowbuf.read_data", r"u_rowbuf\.read_data", "row_buffer", "A_DOUT", 0, 16),
]
MACROS = {
    "column_sums": "u_vaccum.u_column_sums.u_macro",
    "row_buffer": "u_rowbuf.u_row_buffer.u_macro",
}
LANE_PATTERN = r"^gen_lane\[(?P<lane>\d+)\]\.u_lane\."
CHANNELS = 3
SUM_BITS = 16

input_db, output_db, targets_csv = sys.argv[1:4]

db = odb.dbDatabase.create()
odb.read_db(db, input_db)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()


def plain(name):
    return name.replace("\\", "")


def fail(message):
    print(f"slices: {message}")
    sys.exit(1)


# Lane macros
macros = {}
for inst in block.getInsts():
    for role, path in MACROS.items():
        match = re.match(LANE_PATTERN + re.escape(path) + "$", plain(inst.getName()))
        if match:
            macros[(int(match.group("lane")), role)] = inst
lanes = sorted({lane for lane, _ in macros})
if not lanes:
    fail("no lane macros found")
for lane in lanes:
    for role in MACROS:
        inst = macros.get((lane, role))
        if inst is None or not inst.isPlaced():
            fail(f"lane {lane} has no placed {role} macro")
    upper = macros[(lane, "column_sums")]
    lower = macros[(lane, "row_buffer")]
    # Only the rows arrangement has its slices along x
    if upper.getOrient() != "R0" or lower.getOrient() != "MX":
        fail(f"lane {lane} macros are {upper.getOrient()} and {lower.getOrient()}, expected R0 above MX")
    if upper.getBBox().yMin() <= lower.getBBox().yMax():
        fail(f"lane {lane} column-sum SRAM is not above its row buffer")


def pin_x(inst, pin):
    box = inst.findITerm(pin).getBBox()
    return (box.xMin() + box.xMax()) // 2


# Registers by instance name, or by the name of the net on Q
flops = {}
for inst in block.getInsts():
    if inst.findITerm("SCD") is None:
        continue
    names = [plain(inst.getName())]
    q_term = inst.findITerm("Q")
    if q_term is not None and q_term.getNet() is not None:
        names.append(plain(q_term.getNet().getName()))
    for register in REGISTERS:
        pattern = LANE_PATTERN + register.pattern + r"\[(?P<bit>\d+)\](_reg)?(\$.*)?$"
        for name in names:
            match = re.match(pattern, name)
            if match:
                key = (int(match.group("lane")), register.name, int(match.group("bit")))
                flops.setdefault(key, inst)
                break

missing = [register.name for register in REGISTERS for lane in lanes
           if not any(key[:2] == (lane, register.name) for key in flops)]
if missing:
    fail("no flops match " + ", ".join(sorted(set(missing))))

# Rows
rows = {}
for row in block.getRows():
    box = row.getBBox()
    rows.setdefault(box.yMin(), []).append(row)
row_height = min(row.getBBox().dy() for row in block.getRows())
site_width = block.getRows()[0].getSite().getWidth()


def free_rows(x_low, x_high, y_low, y_high):
    """Row bottoms in [y_low, y_high) whose rows cover x_low to x_high."""
    found = []
    for y, row_list in sorted(rows.items()):
        if y < y_low or y + row_height > y_high:
            continue
        if any(r.getBBox().xMin() <= x_low and r.getBBox().xMax() >= x_high for r in row_list):
            found.append(y)
    return found


def slice_of(bit, fraction, width):
    channel, index = divmod(bit, width)
    position = index - fraction
    if 0 <= position < SUM_BITS:
        return channel * SUM_BITS + position, False
    return channel * SUM_BITS, True


placements = []
for lane in lanes:
    upper = macros[(lane, "column_sums")]
    lower = macros[(lane, "row_buffer")]
    slice_x = [(pin_x(upper, f"A_DIN[{s}]") + pin_x(upper, f"A_DOUT[{s}]")) // 2
               for s in range(CHANNELS * SUM_BITS)]
    halo_upper = upper.getHalo()
    halo_lower = lower.getHalo()
    band_top = upper.getBBox().yMin() - (halo_upper.yMin() if halo_upper else 0)
    band_bottom = lower.getBBox().yMax() + (halo_lower.yMax() if halo_lower else 0)
    band_rows = sorted(free_rows(upper.getBBox().xMin(), upper.getBBox().xMax(), band_bottom, band_top),
                       reverse=True)

    # Row groups: even slices, odd slices, then one row for each stacked bit
    bits = {}
    stacked = {}
    height = {}
    for register in REGISTERS:
        bits[register] = sorted(bit for (l, name, bit) in flops if l == lane and name == register.name)
        if bits[register][-1] >= CHANNELS * register.width:
            fail(f"lane {lane} {register.name} bit {bits[register][-1]} is beyond "
                 f"{CHANNELS} channels of {register.width}")
        stacked[register] = {}
        for bit in bits[register]:
            position, is_stacked = slice_of(bit, register.fraction, register.width)
            if is_stacked:
                stacked[register].setdefault(position, []).append(bit)
        height[register] = 2 + max((len(b) for b in stacked[register].values()), default=0)
    if sum(height.values()) > len(band_rows):
        fail(f"lane {lane} needs {sum(height.values())} rows between its macros, the band has {len(band_rows)}")

    # Registers at a macro take the rows next to its pins, the rest share out the band
    group_rows = {}
    top = 0
    for register in REGISTERS:
        if register.macro == "column_sums":
            group_rows[register] = band_rows[top:top + height[register]]
            top += height[register]
    bottom = len(band_rows)
    for register in reversed(REGISTERS):
        if register.macro == "row_buffer":
            group_rows[register] = band_rows[bottom - height[register]:bottom][::-1]
            bottom -= height[register]
    middle = [register for register in REGISTERS if register.macro is None]
    gap = (bottom - top - sum(height[register] for register in middle)) // (len(middle) + 1)
    for register in middle:
        top += gap
        group_rows[register] = band_rows[top:top + height[register]]
        top += height[register]

    for register in REGISTERS:
        for bit in bits[register]:
            position, is_stacked = slice_of(bit, register.fraction, register.width)
            if is_stacked:
                row_y = group_rows[register][2 + stacked[register][position].index(bit)]
            else:
                row_y = group_rows[register][position % 2]
            if register.macro is None:
                target_x = slice_x[position]
            else:
                target_x = pin_x(macros[(lane, register.macro)], f"{register.pin}[{position}]")
            placements.append(Target(lane, register.name, bit, position,
                                     flops[(lane, register.name, bit)], target_x, row_y))

# Legalize each row segment in x, keeping the order of the targets
by_row = {}
for target in placements:
    row = next((r for r in rows[target.y] if r.getBBox().xMin() <= target.x <= r.getBBox().xMax()), None)
    if row is None:
        fail(f"no row at ({target.x / dbu:.2f}, {target.y / dbu:.2f}) for {plain(target.inst.getName())}")
    by_row.setdefault((row.getName(), target.y), (row, []))[1].append(target)
locations = {}
for row, targets in by_row.values():
    targets.sort(key=lambda t: t.x)
    low = row.getBBox().xMin()
    spots = []
    edge = low
    for target in targets:
        width = target.inst.getMaster().getWidth()
        x = low + round((target.x - width // 2 - low) / site_width) * site_width
        spots.append(max(x, edge))
        edge = spots[-1] + width
    edge = row.getBBox().xMax()
    for i in range(len(targets) - 1, -1, -1):
        spots[i] = min(spots[i], edge - targets[i].inst.getMaster().getWidth())
        edge = spots[i]
    if spots[0] < low:
        fail(f"row {row.getName()} cannot hold {len(targets)} slice registers")
    for target, x in zip(targets, spots):
        locations[target.inst.getName()] = (x, row.getOrient())

# Place and hold them
for target in placements:
    x, orient = locations[target.inst.getName()]
    target.inst.setOrient(orient)
    target.inst.setLocation(x, target.y)
    # FIRM keeps the registers out of the placers' and legalizers' hands while scripts can
    # still move them. dont_touch would also stop the tree builder from reaching CLK.
    target.inst.setPlacementStatus("FIRM")

# BIST lane enables
# Left to the placer, each lane's BIST enable sits by the pin stage that feeds its D, and its
# paths to A_MEN cross the die twice. It is held at the mean of the SRAM pins that it drives.
occupied = {}
for target in placements:
    x, _ = locations[target.inst.getName()]
    occupied.setdefault(target.y, []).append((x, x + target.inst.getMaster().getWidth()))


def driven_macro_pins(inst):
    pins = []
    seen = set()
    frontier = [inst.findITerm("Q").getNet()]
    while frontier:
        following = []
        for net in frontier:
            if net is None or net.getId() in seen:
                continue
            seen.add(net.getId())
            for iterm in net.getITerms():
                sink = iterm.getInst()
                if not iterm.isInputSignal() or sink == inst:
                    continue
                if sink.getMaster().isBlock():
                    pins.append(iterm)
                elif sink.findITerm("CLK") is None and sink.findITerm("GATE") is None:
                    following.extend(term.getNet() for term in sink.getITerms() if term.isOutputSignal())
        frontier = following
    return pins


def free_spot(width, x_target, y_low, y_high, y_target):
    best = None
    for y, row_list in rows.items():
        if y < y_low or y + row_height > y_high:
            continue
        for row in row_list:
            box = row.getBBox()
            sites = range(box.xMin(), box.xMax() - width + 1, site_width)
            for x in sorted(sites, key=lambda site: abs(site + width // 2 - x_target)):
                if all(x + width <= low or x >= high for low, high in occupied.get(y, [])):
                    cost = abs(x + width // 2 - x_target) + abs(y + row_height // 2 - y_target)
                    if best is None or cost < best[0]:
                        best = (cost, x, y, row)
                    break
    return best


held = []
enables = {}
for inst in block.getInsts():
    match = re.match(r"^u_bist_if\.gen_lane\[(?P<lane>\d+)\]\.enable_reg$", plain(inst.getName()))
    if match:
        enables[int(match.group("lane"))] = inst
if sorted(enables) != lanes:
    fail(f"BIST lane enables for lanes {sorted(enables)}, SRAMs for lanes {lanes}")

def hold_at_pins(lane, inst, pins, register):
    """Hold a register at the mean of the SRAM pins that it drives, between the lane's SRAMs."""
    upper = macros[(lane, "column_sums")]
    lower = macros[(lane, "row_buffer")]
    centres = [pin.getBBox() for pin in pins]
    x_target = sum((box.xMin() + box.xMax()) // 2 for box in centres) // len(centres)
    y_target = sum((box.yMin() + box.yMax()) // 2 for box in centres) // len(centres)
    width = inst.getMaster().getWidth()
    spot = free_spot(width, x_target, lower.getBBox().yMax(), upper.getBBox().yMin(), y_target)
    if spot is None:
        fail(f"no free site between the lane {lane} SRAMs for {plain(inst.getName())}")
    _, x, y, row = spot
    inst.setOrient(row.getOrient())
    inst.setLocation(x, y)
    inst.setPlacementStatus("FIRM")
    occupied.setdefault(y, []).append((x, x + width))
    held.append(Target(lane, register, 0, "", inst, x + width // 2, y))
    return x, y, x_target, y_target


for lane in lanes:
    inst = enables[lane]
    pins = driven_macro_pins(inst)
    wanted = {macros[(lane, "column_sums")].getName(), macros[(lane, "row_buffer")].getName()}
    if {pin.getInst().getName() for pin in pins} != wanted:
        fail(f"lane {lane} BIST enable drives pins of {sorted({plain(p.getInst().getName()) for p in pins})}, "
             f"not exactly its two SRAMs")
    x, y, x_target, y_target = hold_at_pins(lane, inst, pins, "u_bist_if.enable")
    print(f"slices: lane {lane} {plain(inst.getName())} at ({x / dbu:.2f}, {y / dbu:.2f}), "
          f"{len(pins)} SRAM pins around ({x_target / dbu:.2f}, {y_target / dbu:.2f})")

# SRAM control registers
# The accumulator's SRAM address and enables were left to the placer, which put
# lane 0's on the far side of its column-sum SRAM, next to the prescaler, and
# their nets went round the macro's end. Each lane register whose name starts
# with sram_ and that drives SRAM pins through logic is held at the mean of
# those pins, in the band between the lane's SRAMs, like the BIST enables.
for lane in lanes:
    count = 0
    for inst in block.getInsts():
        match = re.match(LANE_PATTERN + r"u_(vaccum|rowbuf)\.sram_\w+(\[\d+\])?(_reg)?$", plain(inst.getName()))
        if not match or int(match.group("lane")) != lane or inst.findITerm("Q") is None:
            continue
        pins = driven_macro_pins(inst)
        if pins:
            hold_at_pins(lane, inst, pins, plain(inst.getName()).split(".u_lane.")[1])
            count += 1
    if count == 0:
        fail(f"lane {lane} has no SRAM control registers that drive SRAM pins")
    print(f"slices: lane {lane} {count} SRAM control registers held at their pins")

with open(targets_csv, "w", newline="") as handle:
    writer = csv.writer(handle)
    writer.writerow(["lane", "register", "bit", "slice", "instance", "x_um", "y_um"])
    for target in placements + held:
        writer.writerow([target.lane, target.register, target.bit, target.position, target.inst.getName(),
                         f"{target.x / dbu:.3f}", f"{(target.y + row_height / 2) / dbu:.3f}"])

worst = max(abs(locations[t.inst.getName()][0] + t.inst.getMaster().getWidth() / 2 - t.x) for t in placements)
print(f"slices: {len(placements)} registers in {len(lanes)} lanes, {len(by_row)} row segments, "
      f"largest x offset from the slice {worst / dbu:.2f} um")
odb.write_db(db, output_db)
