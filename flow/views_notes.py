"""Figures for the integration notes, from a routed build and its hand-off views."""

import argparse
import glob
import json
import re
import statistics

parser = argparse.ArgumentParser()
parser.add_argument("--build", default="build/pompano_rsz")
parser.add_argument("--signoff", default="build/signoff", help="folder of sign-off runs, searched for report.json")
parser.add_argument("--output", required=True)
args = parser.parse_args()
views = f"{args.build}/views"
reports = f"{args.build}/reports"
lines = []

# Outline and signal pins
with open(f"{views}/pompano_rsz.lef") as source:
    lef = source.read()
width, height = (float(value) for value in re.search(r"SIZE (\S+) BY (\S+) ;", lef).groups())
lines += ["Outline", "", f"  {width:.2f} x {height:.2f} um, origin at the lower left", ""]

sides = {}
supplies = {}
for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", lef, re.S | re.M):
    layer = re.search(r"LAYER (\S+) ;", body).group(1)
    rects = [tuple(float(value) for value in rect) for rect in re.findall(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", body)]
    if re.search(r"USE (POWER|GROUND) ;", body):
        supplies[name] = (layer, rects)
        continue
    x0, y0, x1, y1 = rects[0]
    side = "west" if x0 <= 0 else "east" if x1 >= width else "south" if y0 <= 0 else "north"
    position = (x0 + x1) / 2 if side in ("north", "south") else (y0 + y1) / 2
    sides.setdefault(side, []).append((position, name, layer))

lines += ["Signal pins", ""]
for side in ("north", "east", "south", "west"):
    pins = sorted(sides.get(side, []))
    if not pins:
        lines.append(f"  {side:6} none")
        continue
    axis = "x" if side in ("north", "south") else "y"
    lines.append(f"  {side:6} {len(pins):4} pins on {pins[0][2]}, {axis} from {pins[0][0]:.2f} ({pins[0][1]}) to {pins[-1][0]:.2f} ({pins[-1][1]})")
lines.append("")

# Supply straps
lines += ["Supply pins", ""]
for name, (layer, rects) in sorted(supplies.items()):
    centres = sorted((x0 + x1) / 2 for x0, y0, x1, y1 in rects)
    pitches = [b - a for a, b in zip(centres, centres[1:])]
    pitch = f"pitch {statistics.median(pitches):.2f} um" if pitches else "one strap"
    x0, y0, x1, y1 = rects[0]
    lines.append(f"  {name:4} {len(rects):3} straps on {layer}, {x1 - x0:.2f} um wide, y {y0:.2f} to {y1:.2f}, {pitch}")
lines.append("")

# Clock insertion delay
# As the read-back timed the netlist under the hand-off SDC, and as the Liberty
# models give it (without derates or the SDC's driving cell).
lines += ["Clock insertion delay (ns, rising edge, earliest and latest register)", ""]
for corner in ("slow", "fast"):
    try:
        with open(f"{reports}/views_func_{corner}.rpt.latency") as report:
            text = report.read()
    except FileNotFoundError:
        lines.append(f"  {corner}: no read-back report, run make views-check")
        continue
    for clock, body in re.findall(r"^Clock (\S+)\n(.*?)(?=^Clock |\Z)", text, re.S | re.M):
        low, high = re.search(r"^\s*([0-9.]+)\s+([0-9.]+) latency$", body, re.M).groups()
        lines.append(f"  {corner:5} {clock:11} SDC {float(low):.3f} to {float(high):.3f}")
    with open(f"{views}/pompano_rsz_{corner}.lib") as source:
        liberty = source.read()
    for clock in ("clk_core", "clk_fabric"):
        block = re.search(rf'pin\("{clock}"\)\s*\{{(.*?)\n    \}}', liberty, re.S).group(1)
        tree = dict(re.findall(r"timing_type : (min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(\"([0-9.]+)\"\)", block))
        lines.append(f"  {corner:5} {clock:11} Liberty {float(tree['min']):.3f} to {float(tree['max']):.3f}")
lines.append("")

# Static drop from sign-off
lines += ["Static drop", ""]
found = False
for path in sorted(glob.glob(f"{args.signoff}/*/report.json")):
    with open(path) as source:
        report = json.load(source)
    figures = {key: value for key, value in report.get("figures", {}).items() if "ir" in key or "drop" in key}
    item = report.get("checks", {}).get("ir")
    if figures or item:
        found = True
        lines.append(f"  {path}: {figures or ''} {item.get('status', '') if item else ''}")
if not found:
    lines.append(f"  no sign-off run under {args.signoff} has checked ir")
lines.append("")

# Scan chains
lines += ["Scan chains", ""]
with open(f"{reports}/scan_chains.txt") as source:
    chains = re.findall(r"^\s+(\d+) (clk_\w+)\s+(\d+)\s+(\d+)", source.read(), re.M)
for number, clock, length, wire in chains:
    lines.append(f"  chain {number}  {clock:10} {length:>5} flops")
lines.append(f"  {len(chains)} chains, longest {max(int(length) for _, _, length, _ in chains)} flops")

with open(args.output, "w") as target:
    target.write("\n".join(lines) + "\n")
print(f"wrote {args.output}")
