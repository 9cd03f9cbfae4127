# Units of the cells of a placed block, for the floorplan reports
#
# Flops, clock gates and macros carry their unit in their names. Logic from ABC
# does not, so a gate takes the unit of the nearest named cell that it feeds,
# found by walking back from the named cells one level at a time, as the
# floorplan script's band split does.
import re


def cell_units(block, pattern):
    """Instance id to unit, the unit being the first group of pattern matched on the plain name."""
    unit = {}
    for inst in block.getInsts():
        match = re.match(pattern, inst.getName().replace("\\", ""))
        if match:
            unit[inst.getId()] = match.group(1)
    input_nets = {}
    net_driver = {}
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None:
                continue
            if iterm.isInputSignal():
                input_nets.setdefault(inst.getId(), set()).add(net.getId())
            elif iterm.isOutputSignal():
                net_driver[net.getId()] = inst.getId()
    frontier = list(unit)
    while frontier:
        following = []
        for inst_id in frontier:
            for net_id in input_nets.get(inst_id, ()):
                source = net_driver.get(net_id)
                if source is not None and source not in unit:
                    unit[source] = unit[inst_id]
                    following.append(source)
        frontier = following
    return unit
