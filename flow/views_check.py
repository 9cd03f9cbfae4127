"""The hand-off GDS, LEF and netlist agree on the block's outline and pins."""

import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True)
parser.add_argument("--gds", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--top", required=True)
args = parser.parse_args()

OBSTRUCTED = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"}
SIDE_LAYER = {"north": "Metal2", "south": "Metal2", "west": "Metal3", "east": "Metal3"}
LABEL_DATATYPE = 25
failures = []

# LEF abstract
with open(args.lef) as source:
    lef = source.read()
width, height = (float(value) for value in re.search(r"SIZE (\S+) BY (\S+) ;", lef).groups())
pins = {}
for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", lef, re.S | re.M):
    use = re.search(r"USE (\w+) ;", body).group(1)
    shapes = []
    for layer, rects in re.findall(r"LAYER (\S+) ;\n((?:\s+RECT .*\n)+)", body):
        for rect in re.findall(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", rects):
            shapes.append((layer, tuple(float(value) for value in rect)))
    pins[name] = (use, shapes, "ANTENNA" in body)
obstruction = re.search(r"^  OBS\n(.*?)^  END$", lef, re.S | re.M)
obstructed = {}
if obstruction:
    for layer, x0, y0, x1, y1 in re.findall(r"LAYER (\S+) ;\n\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;", obstruction.group(1)):
        obstructed[layer] = (float(x0), float(y0), float(x1), float(y1))

for layer in sorted(OBSTRUCTED):
    if obstructed.get(layer) != (0.0, 0.0, width, height):
        failures.append(f"LEF obstruction on {layer} is {obstructed.get(layer)}, not the whole block")
for layer in sorted(set(obstructed) - OBSTRUCTED):
    failures.append(f"LEF obstructs {layer}, which is left to the chip")

sides = {}
for name, (use, shapes, antenna) in sorted(pins.items()):
    if not shapes:
        failures.append(f"LEF pin {name} has no shape")
        continue
    if use in ("POWER", "GROUND"):
        if {layer for layer, rect in shapes} != {"TopMetal1"}:
            failures.append(f"supply pin {name} is not on TopMetal1 alone")
        continue
    layer, (x0, y0, x1, y1) = shapes[0]
    side = ("west" if x0 <= 0 else "east" if x1 >= width else "south" if y0 <= 0 else "north" if y1 >= height else None)
    if side is None:
        failures.append(f"LEF pin {name} at ({x0}, {y0}) is not on an edge")
        continue
    if layer != SIDE_LAYER[side]:
        failures.append(f"LEF pin {name} on the {side} edge is on {layer}, not {SIDE_LAYER[side]}")
    sides.setdefault((side, layer), []).append(name)
signal_pins = {name for name, (use, shapes, antenna) in pins.items() if use == "SIGNAL"}
supply_pins = set(pins) - signal_pins
if not any(antenna for use, shapes, antenna in pins.values()):
    failures.append("LEF gives no antenna figures")

# Netlist ports
with open(args.netlist) as source:
    netlist = source.read()
module = re.search(rf"module {re.escape(args.top)}\s*\(.*?\);(.*?)\n\s*(?:wire|endmodule)", netlist, re.S)
ports = set()
for direction, low, high, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;", module.group(1), re.M):
    if low:
        ports.update(f"{name}[{bit}]" for bit in range(min(int(low), int(high)), max(int(low), int(high)) + 1))
    else:
        ports.add(name)

# GDS labels and extent
layout = db.Layout()
layout.read(args.gds)
top = layout.cell(args.top)
labels = set()
for index in layout.layer_indexes():
    if layout.get_info(index).datatype != LABEL_DATATYPE:
        continue
    for shape in top.shapes(index).each():
        if shape.is_text():
            labels.add(shape.text_string)
box = top.dbbox()
if box.left < 0 or box.bottom < 0 or box.right > width + 1e-6 or box.top > height + 1e-6:
    failures.append(f"GDS extends to {box}, outside the block's {width} x {height} um")

# Pins, labels and ports
for left_name, left, right_name, right in (("LEF signal pins", signal_pins, "netlist ports", ports),
                                           ("LEF pins", set(pins), "GDS labels", labels)):
    for name in sorted(left - right)[:5]:
        failures.append(f"{name} is among the {left_name} but not the {right_name}")
    for name in sorted(right - left)[:5]:
        failures.append(f"{name} is among the {right_name} but not the {left_name}")

print(f"block {width} x {height} um, GDS extent {box}")
print(f"LEF pins {len(pins)} ({len(signal_pins)} signal, supplies {' '.join(sorted(supply_pins))}), "
      f"netlist ports {len(ports)}, GDS labels {len(labels)}")
print(f"obstructions on {' '.join(sorted(obstructed))}")
for (side, layer), names in sorted(sides.items()):
    print(f"{side:6} {layer:7} {len(names):4} pins")
for failure in failures:
    print(f"FAIL: {failure}")
print("views check: " + ("FAIL" if failures else "pass"))
sys.exit(1 if failures else 0)
