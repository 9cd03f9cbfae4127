# Floorplan and scan targets held on a placed database
#
# openroad -python -exit flow/check_floorplan.py DATABASE SYNTH_AREA_REPORT [--break CASE]
#
# With --break the database is first damaged in memory in one way (a swapped
# pin pair, a turned macro, a cell on a keep-out, a broken chain, a wide die),
# and the check must then fail. Exit code 1 means a target is missed.
import re
import sys

import odb
from openroad import Design, Tech

SRAM = "RM_IHPSG13_1P_256x48_c2_bm_bist"
DIE_UM = (2019.90, 1009.95)
CORE_UM = (10.08, 11.34, 2011.20, 997.92)
LANES = 2
CHAINS = 8
TOP_SIGNAL_LAYER = "Metal5"

arguments = sys.argv[1:]
damage = None
if "--break" in arguments:
    damage = arguments[arguments.index("--break") + 1]
    arguments = arguments[:arguments.index("--break")]
database_path, area_report = arguments

tech = Tech()
design = Design(tech)
design.readDb(database_path)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
failures = []



def um(value):
    return value / dbu


def plain(name):
    return name.replace("\\", "")


def fail(text):
    failures.append(text)
    print("FAIL", text)


def bit_key(name):
    match = re.match(r"(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


# A global placement is legalized in memory first, so keep-outs are judged on rows
if design.evalTclString("catch {check_placement}") != "0":
    design.evalTclString("detailed_placement")

# Deliberate damage for the self-test
ports = {plain(bterm.getName()): bterm for bterm in block.getBTerms()}
srams = [inst for inst in block.getInsts() if inst.getMaster().getName() == SRAM]
if damage == "pins":
    box = ports["s_axis_tdata[4]"].getBPins()[0].getBoxes()[0]
    x = um((box.xMin() + box.xMax()) // 2) + 1.0
    y = um((box.yMin() + box.yMax()) // 2)
    design.evalTclString(f"place_pin -pin_name {{s_axis_tdata[3]}} -layer Metal2 -location {{{x} {y}}} -pin_size {{0.2 0.72}} -force_to_die_boundary")
elif damage == "orientation":
    srams[0].setPlacementStatus("PLACED")
    srams[0].setOrient("MY")
    srams[0].setPlacementStatus("LOCKED")
elif damage == "keepout":
    macro_box = srams[0].getBBox()
    victim = next(inst for inst in block.getInsts() if inst.getMaster().getType() == "CORE" and not inst.isFixed())
    victim.setLocation(macro_box.xMin() + 2000, macro_box.yMin() + 2000)
elif damage == "chain":
    for inst in block.getInsts():
        scan_in = inst.findITerm("SCD")
        if scan_in is not None and scan_in.getNet() is not None:
            scan_in.disconnect()
            break
elif damage == "outline":
    die = odb.Rect(die.xMin(), die.yMin(), die.xMax() + die.dx() // 10, die.yMax())
elif damage is not None:
    sys.exit(f"unknown damage {damage}")

# Outline: frozen with the RTL, 2:1 with the long edge north
ratio = die.dx() / die.dy()
print(f"die {um(die.dx()):.2f} x {um(die.dy()):.2f} um, ratio {ratio:.4f}, area {um(die.dx()) * um(die.dy()):.0f} um2")
if abs(ratio - 2.0) > 0.005:
    fail(f"die ratio {ratio:.4f}, not 2:1 with the long edge north")
if die.xMin() != 0 or die.yMin() != 0 or round(um(die.dx()), 3) != DIE_UM[0] or round(um(die.dy()), 3) != DIE_UM[1]:
    fail(f"die {um(die.dx()):.3f} x {um(die.dy()):.3f} um, frozen outline {DIE_UM[0]} x {DIE_UM[1]} um")
core_um = tuple(round(um(value), 3) for value in (core.xMin(), core.yMin(), core.xMax(), core.yMax()))
if core_um != CORE_UM:
    fail(f"core box {core_um}, frozen {CORE_UM}")

synthesized = None
for line in open(area_report):
    fields = line.split()
    if len(fields) >= 3 and fields[0] == "total" and fields[1].isdigit():
        synthesized = float(fields[2])
if synthesized is None:
    sys.exit(f"no 'total' line in {area_report}")
utilization = synthesized / (um(core.dx()) * um(core.dy()))
print(f"starting utilization {utilization:.4f} of the synthesized netlist (0.53 at the freeze)")

# Macros: lane k west to east, column sums R0 above row buffers MX on one x
by_lane = {}
for inst in srams:
    name = plain(inst.getName())
    match = re.search(r"gen_lane\[(\d+)\]", name)
    role = "column" if "u_column_sums" in name else "row"
    by_lane.setdefault(int(match.group(1)), {})[role] = inst
if sorted(by_lane) != list(range(LANES)) or any(len(pair) != 2 for pair in by_lane.values()):
    fail(f"expected {2 * LANES} SRAMs in {LANES} lanes")
previous_x = None
for lane in sorted(by_lane):
    column, row = by_lane[lane]["column"], by_lane[lane]["row"]
    if column.getOrient() != "R0" or row.getOrient() != "MX":
        fail(f"lane {lane} SRAM orientations {column.getOrient()} and {row.getOrient()}, expected R0 and MX")
    if column.getLocation()[0] != row.getLocation()[0]:
        fail(f"lane {lane} SRAMs on different x")
    if column.getLocation()[1] <= row.getLocation()[1]:
        fail(f"lane {lane} column-sum SRAM is not above its row buffer")
    if not column.isFixed() or not row.isFixed():
        fail(f"lane {lane} SRAMs are not fixed")
    if previous_x is not None and column.getLocation()[0] <= previous_x:
        fail(f"lane {lane} is not east of lane {lane - 1}")
    previous_x = column.getLocation()[0]
site_width_tolerance = block.getRows()[0].getSite().getWidth()
west = min(inst.getBBox().xMin() for inst in srams)
east = max(inst.getBBox().xMax() for inst in srams)
if abs(west - core.xMin()) >= site_width_tolerance or abs(core.xMax() - east) >= site_width_tolerance:
    fail("outer SRAMs are not flush with the core's west and east edges")

# Keep-outs: a full placement blockage around every SRAM, and no standard cell on one
site_width = block.getRows()[0].getSite().getWidth()
keepouts = []
for inst in srams:
    box = inst.getBBox()
    covering = None
    for blockage in block.getBlockages():
        area = blockage.getBBox()
        if blockage.isSoft() or blockage.getMaxDensity() not in (0, 100):
            continue
        if area.xMin() <= max(box.xMin(), core.xMin()) and area.yMin() <= box.yMin() and area.xMax() >= min(box.xMax(), core.xMax()) and area.yMax() >= box.yMax():
            if area.getDY() > box.getDY() or area.getDX() > box.getDX():
                covering = area
    if covering is None:
        fail(f"{plain(inst.getName())} has no keep-out")
    else:
        keepouts.append((covering.xMin(), covering.yMin(), covering.xMax(), covering.yMax()))
intruders = 0
for inst in block.getInsts():
    if inst.getMaster().isBlock() or not inst.isPlaced():
        continue
    box = inst.getBBox()
    for x_min, y_min, x_max, y_max in keepouts:
        if box.xMin() < x_max and box.xMax() > x_min and box.yMin() < y_max and box.yMax() > y_min:
            intruders += 1
if intruders:
    fail(f"{intruders} standard cells on SRAM keep-outs")

# Pin sides and order
def side(bterm):
    box = bterm.getBPins()[0].getBoxes()[0]
    centre_x = (box.xMin() + box.xMax()) // 2
    centre_y = (box.yMin() + box.yMax()) // 2
    distances = {"west": centre_x - die.xMin(), "east": die.xMax() - centre_x,
                 "south": centre_y - die.yMin(), "north": die.yMax() - centre_y}
    return min(distances, key=distances.get), centre_x, centre_y


isp_order = [f"s_axis_tdata[{bit}]" for bit in range(48)] + ["s_axis_tuser", "s_axis_tlast", "s_axis_tvalid", "s_axis_tready"]
dma_order = ([f"m_axis_tdata[{bit}]" for bit in range(64)] + [f"m_axis_tkeep[{bit}]" for bit in range(8)] +
             ["m_axis_tlast", "m_axis_tdest[0]", "m_axis_tdest[1]", "m_axis_tvalid", "m_axis_tready"])
middle = (die.xMin() + die.xMax()) // 2
for group, order, half in (("ISP", isp_order, "west"), ("DMA", dma_order, "east")):
    positions = []
    for name in order:
        edge, x, _ = side(ports[name])
        if edge != "north":
            fail(f"{name} on the {edge} edge")
        if (half == "west") != (x < middle):
            fail(f"{name} outside the {half}ern half of the north edge")
        positions.append(x)
    if positions != sorted(positions) or len(set(positions)) != len(positions):
        fail(f"{group} pins are not in order west to east")
    gaps = [later - earlier for earlier, later in zip(positions, positions[1:])]
    if max(gaps) - min(gaps) > 2 * block.getTech().findLayer("Metal2").getPitch():
        fail(f"{group} pins are not evenly spaced ({um(min(gaps)):.2f} to {um(max(gaps)):.2f} um)")
for name, bterm in ports.items():
    if name in ("VDD", "VSS"):
        continue
    edge, _, _ = side(bterm)
    if name.startswith("bist_"):
        wanted = "south"
    elif name.startswith(("s_axis_", "m_axis_")):
        wanted = "north"
    else:
        wanted = "west"
    if edge != wanted:
        fail(f"{name} on the {edge} edge, expected {wanted}")
    if bterm.getBPins()[0].getPlacementStatus() not in ("FIRM", "LOCKED", "FIXED", "COVER"):
        fail(f"{name} is not fixed")
    for box in bterm.getBPins()[0].getBoxes():
        if box.getTechLayer().getRoutingLevel() > block.getTech().findLayer(TOP_SIGNAL_LAYER).getRoutingLevel():
            fail(f"{name} above {TOP_SIGNAL_LAYER}")

# Supply pins on TopMetal1 only
for name in ("VDD", "VSS"):
    layers = {box.getTechLayer().getName() for bpin in ports[name].getBPins() for box in bpin.getBoxes()}
    if layers != {"TopMetal1"}:
        fail(f"{name} pins on {sorted(layers)}, expected TopMetal1")

# Scan chains: every scan flop on one chain, chains within one clock domain
scan_in_ports = {ports[f"scan_in[{chain}]"].getNet().getId(): chain for chain in range(CHAINS)}
scan_out_nets = {ports[f"scan_out[{chain}]"].getNet().getId(): chain for chain in range(CHAINS)}
flops = {}
for inst in block.getInsts():
    if inst.getMaster().getName().startswith("sg13g2_sdf"):
        flops[inst.getId()] = inst
    elif inst.getMaster().getName().startswith("sg13g2_df"):
        if "_reset." not in plain(inst.getName()) and "u_core_reset" not in plain(inst.getName()) and "u_fabric_reset" not in plain(inst.getName()):
            fail(f"{plain(inst.getName())} is not a scan flop")
def buffered_loads(net):
    loads = []
    for iterm in net.getITerms():
        master = iterm.getInst().getMaster().getName()
        if iterm.isInputSignal() and re.match(r"sg13g2_(buf|dlygate)", master):
            loads.append(iterm.getInst().findITerm("X").getNet())
    return [load for load in loads if load is not None]


def source_port(net):
    seen = set()
    while net is not None and net.getId() not in seen:
        seen.add(net.getId())
        for bterm in net.getBTerms():
            return plain(bterm.getName())
        driver = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
        if driver is None or not re.match(r"sg13g2_(buf|dlygate)", driver.getInst().getMaster().getName()):
            return None
        net = driver.getInst().findITerm("A").getNet()
    return None


followers = {}
for inst in flops.values():
    net = inst.findITerm("SCD").getNet()
    enable = inst.findITerm("SCE").getNet()
    if net is None or enable is None or source_port(enable) != "scan_en":
        fail(f"{plain(inst.getName())} scan inputs not connected to a chain and scan_en")
        continue
    followers.setdefault(net.getId(), []).append(inst)


def domain(inst):
    net = inst.findITerm("CLK").getNet()
    seen = set()
    while net is not None and net.getId() not in seen:
        seen.add(net.getId())
        for bterm in net.getBTerms():
            return plain(bterm.getName())
        driver = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal() or iterm.getIoType() == "OUTPUT"), None)
        if driver is None:
            return None
        source = driver.getInst().findITerm("CLK") or driver.getInst().findITerm("A")
        net = source.getNet() if source else None
    return None


nets_by_id = {net.getId(): net for net in block.getNets()}
on_chain = set()
for net_id, chain in sorted(scan_in_ports.items(), key=lambda item: item[1]):
    domains = set()
    length = 0
    current = net_id
    while True:
        members = followers.get(current)
        if members is None:
            through = buffered_loads(nets_by_id[current]) if current in nets_by_id else []
            if len(through) == 1:
                current = through[0].getId()
                continue
            break
        if len(members) != 1:
            fail(f"chain {chain} forks at {len(members)} flops")
            break
        inst = members[0]
        if inst.getId() in on_chain:
            fail(f"chain {chain} loops at {plain(inst.getName())}")
            break
        on_chain.add(inst.getId())
        domains.add(domain(inst))
        length += 1
        out = inst.findITerm("Q").getNet()
        current = out.getId() if out is not None else None
    ends_right = current is not None and any(scan_out_nets.get(net.getId()) == chain for net in [nets_by_id[current]] + buffered_loads(nets_by_id[current]))
    print(f"chain {chain}: {length} flops, clocks {sorted(str(name) for name in domains)}")
    if not ends_right:
        fail(f"chain {chain} does not end on scan_out[{chain}]")
    if len(domains) != 1:
        fail(f"chain {chain} mixes clock domains {sorted(str(name) for name in domains)}")
missing = len(flops) - len(on_chain)
if missing:
    fail(f"{missing} scan flops on no chain")

# Routing layers of the flow's settings
routing = open("flow/common.tcl").read() + "".join(open(path).read() for path in ("flow/place.tcl", "flow/repair.tcl"))
layers = set(re.findall(r"set_routing_layers\s+-signal\s+(\S+)", routing))
for setting in layers:
    if not setting.endswith("-" + TOP_SIGNAL_LAYER):
        fail(f"signal routing layers {setting}, top must be {TOP_SIGNAL_LAYER}")
if not layers:
    fail("no set_routing_layers -signal setting in the flow")

print(f"{len(failures)} failures" if failures else "floorplan and scan targets held")
sys.exit(1 if failures else 0)
