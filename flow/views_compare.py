"""Compare the hand-off views' timing with the block's own, and write the model's wrapper."""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
wrapper = commands.add_parser("wrapper", help="a netlist that holds the block as one cell")
wrapper.add_argument("netlist")
wrapper.add_argument("output")
slack = commands.add_parser("slack", help="the netlist's slack against the flow's final report")
slack.add_argument("--flow", required=True, help="the flow's final_timing.rpt")
slack.add_argument("--limit-ps", type=float, default=5.0)
slack.add_argument("reports", nargs="+", help="CORNER=report of the netlist with its SPEF and SDC")
model = commands.add_parser("model", help="a Liberty model against the block's own port timing")
model.add_argument("--liberty", required=True)
model.add_argument("--derate", required=True, help="the derate commands that the chip applies to the model")
model.add_argument("--block", required=True, help="port report of the netlist")
model.add_argument("--model", required=True, help="port report of the model")
model.add_argument("--limit-ps", type=float, default=5.0)
model.add_argument("--limit-pct", type=float, default=5.0)
args = parser.parse_args()


def read_ports(path):
    slacks = {}
    loads = {}
    worst = {}
    with open(path) as report:
        for line in report:
            words = line.split()
            if words[:1] == ["port"]:
                name, direction, side, clock, value = words[1:6]
                slacks[(name, direction, side)] = (clock, float(value))
            elif words[:1] == ["capacitance"]:
                loads[words[1]] = float(words[2])
            elif words[:1] == ["worst"]:
                worst[words[1]] = float(words[2])
    return slacks, loads, worst


# Wrapper
# Its ports repeat the block's declarations, and the one instance joins them by name.
if args.command == "wrapper":
    with open(args.netlist) as source:
        text = source.read()
    header = re.search(r"module\s+(\S+)\s*\((.*?)\);(.*?)\n\s*(?:wire|endmodule)", text, re.S)
    top, ports, declarations = header.groups()
    names = [name.strip() for name in ports.split(",")]
    lines = [f"module {top}_wrapper ({', '.join(names)});"]
    lines += [f"  {line.strip()}" for line in declarations.strip().splitlines() if line.strip()]
    connections = ",\n    ".join(f".{name}({name})" for name in names)
    lines += [f"  {top} u_block (\n    {connections});", "endmodule"]
    with open(args.output, "w") as target:
        target.write("\n".join(lines) + "\n")
    print(f"wrote {args.output}: {len(names)} ports")
    sys.exit(0)

# Netlist slack against the flow's report
if args.command == "slack":
    flow = {}
    with open(args.flow) as report:
        for line in report:
            found = re.match(r"(setup|hold) WNS (\w+) (-?[0-9.]+) ns", line)
            if found:
                flow[(found.group(1), found.group(2))] = float(found.group(3))
    failed = 0
    print(f"{'check':8} {'corner':6} {'netlist':>9} {'flow':>9} {'diff ps':>8}")
    for item in args.reports:
        corner, path = item.split("=", 1)
        worst = read_ports(path)[2]
        for check in ("setup", "hold"):
            if (check, corner) not in flow:
                continue
            difference = (worst[check] - flow[(check, corner)]) * 1000
            verdict = "ok" if abs(difference) <= args.limit_ps else "FAIL"
            failed += verdict == "FAIL"
            print(f"{check:8} {corner:6} {worst[check]:9.4f} {flow[(check, corner)]:9.3f} {difference:8.1f} {verdict}")
    if not any(item.split("=")[0] == corner for item in args.reports for (check, corner) in flow):
        print("FAIL: no corner of the flow's report was timed")
        failed += 1
    sys.exit(1 if failed else 0)

# Liberty model against the block
with open(args.liberty) as source:
    liberty = source.read()
capacitance = dict(re.findall(r'pin\("([^"]+)"\)\s*\{\s*direction\s*:\s*\w+\s*;\s*(?:clock\s*:\s*true\s*;\s*)?capacitance\s*:\s*([0-9.eE+-]+)', liberty))
capacitance = {name: float(value) for name, value in capacitance.items()}
tree = {}
for clock in ("clk_core", "clk_fabric"):
    block = re.search(rf'pin\("{clock}"\)\s*\{{(.*?)\n    \}}', liberty, re.S).group(1)
    for kind, rise in re.findall(r"timing_type : (min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(\"([0-9.]+)\"\)", block):
        tree[(clock, kind)] = float(rise)

# Cell delay derates on the model's delay arcs
factors = {}
with open(args.derate) as source:
    for line in source:
        found = re.match(r"set_timing_derate -(early|late) -cell_delay ([0-9.]+) ", line)
        if found:
            factors[found.group(1)] = float(found.group(2))
if set(factors) != {"early", "late"}:
    print(f"FAIL: {args.derate} gives no early and late cell delay derate")
    sys.exit(1)

flat_slacks, flat_loads, flat_worst = read_ports(args.block)
model_slacks, model_loads, model_worst = read_ports(args.model)

latency = {}
with open(args.block + ".latency") as report:
    clock = None
    in_rise = False
    for line in report:
        words = line.split()
        if words[:1] == ["Clock"]:
            clock = words[1]
        elif words == ["rise", "->", "rise"]:
            in_rise = True
        elif words[:1] == ["fall"]:
            in_rise = False
        elif in_rise and words[-1:] == ["latency"] and len(words) == 3:
            latency[(clock, "min")] = float(words[0])
            latency[(clock, "max")] = float(words[1])

groups = {}
failed = 0


def note(group, item, flat, model, unit):
    global failed
    difference = model - flat
    scale = 1000 if unit == "ns" else 1
    largest = groups.get(group)
    if largest is None or abs(difference * scale) > abs(largest[2]):
        groups[group] = (item, flat, difference * scale, unit)
    groups.setdefault(group + " count", 0)
    bound = args.limit_ps / 1000 if unit == "ns" else max(abs(flat) * args.limit_pct / 100, 0.0005)
    if abs(difference) > bound:
        failed += 1


# Port slacks
# Both sessions read one SDC with the budgets at the clock pins, so a slack
# that differs is a model arc that differs.
for key, (clock, flat) in sorted(flat_slacks.items()):
    name, direction, side = key
    if name.startswith("rst_"):
        continue
    if key not in model_slacks:
        print(f"FAIL: {name} {side} is timed in the block but not in the model")
        failed += 1
        continue
    kind = {("input", "max"): "input setup", ("input", "min"): "input hold",
            ("output", "max"): "clock to output, late", ("output", "min"): "clock to output, early"}[(direction, side)]
    note(f"{kind}, {clock}", name, flat, model_slacks[key][1], "ns")
# The resets are bound by a maximum delay that ignores clock latency, which a
# Liberty model can't state, so their setup arcs are left out.
for key in sorted(set(model_slacks) - set(flat_slacks)):
    print(f"FAIL: {key[0]} {key[2]} is timed in the model but not in the block")
    failed += 1

# The clock tree arcs are nominal like the other delay arcs, so they are
# compared after the chip's cell delay derate.
for (clock, kind), value in sorted(latency.items()):
    if (clock, kind) not in tree:
        print(f"FAIL: the model has no {kind} clock tree path on {clock}")
        failed += 1
        continue
    factor = factors["early" if kind == "min" else "late"]
    note(f"insertion delay {kind}, {clock}", clock, value, tree[(clock, kind)] * factor, "ns")

for name, load in sorted(flat_loads.items()):
    if name not in capacitance:
        print(f"FAIL: the model has no capacitance on {name}")
        failed += 1
        continue
    note("pin capacitance", name, load, capacitance[name], "pF")

print(f"{'figure':40} {'largest at':32} {'block':>9} {'model - block':>14}")
for group, (item, flat, difference, unit) in sorted((key, value) for key, value in groups.items() if not key.endswith(" count")):
    shown = f"{difference:.1f} ps" if unit == "ns" else f"{difference * 1000:.2f} fF"
    print(f"{group:40} {item:32} {flat:9.4f} {shown:>14}")
print(f"{len(flat_slacks)} port slacks, {len(latency)} clock latencies, {len(flat_loads)} pin loads compared; {failed} over the limit")
sys.exit(1 if failed else 0)
