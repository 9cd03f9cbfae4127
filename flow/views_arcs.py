"""Give each gated output port of a block model an arc for its earlier path as well.

flow/views.tcl writes the model three times: as write_timing_model gives it, with the
synchronized reset's input of each gated port's gate disabled, and with the register's
input disabled. write_timing_model keeps one arc a port, the later path's, so the model
written here is the first, with each gated port's arc followed by the arc of each path
that is the earliest of the three somewhere in its tables. A timer keeps one arc for each
pair of pins and condition, so the added arc has a condition on the port's reset input:
the register's path while the input is high, the reset's path while it is low. The first
model's arc, the block's latest change, stays without a condition. Outside those arcs
the three models must have the same groups and tables, and no path's arc may be later
than the first model's, or nothing is written.
"""

import argparse
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--nominal", required=True, help="model as write_timing_model wrote it")
parser.add_argument("--register", required=True, help="model with the reset's inputs disabled")
parser.add_argument("--reset", required=True, help="model with the registers' inputs disabled")
parser.add_argument("--ports", required=True, help="gated output port and its reset input, one pair a line")
parser.add_argument("--output", required=True)
parser.add_argument("--limit-ps", type=float, default=1.0,
                    help="a path's arc this much earlier than the first model's is kept; none may be this much later")
args = parser.parse_args()


def block_end(text, start):
    """Index after the brace that closes the group whose opening brace is at start."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("unbalanced braces")


def pin_group(text, name):
    found = [match for match in re.finditer(rf'\n( *)pin\("{re.escape(name)}"\) \{{', text)]
    if len(found) != 1:
        raise ValueError(f'{len(found)} groups pin("{name}")')
    start = found[0].start() + 1
    return start, block_end(text, text.index("{", start))


def timing_groups(text, start, end):
    """(start, end) of each timing() group inside text[start:end], with its indentation."""
    groups = []
    for match in re.finditer(r"\n( *)timing\(\) \{", text[start:end]):
        first = start + match.start() + 1
        groups.append((first, block_end(text, text.index("{", first))))
    return groups


def arc_values(group):
    """Every table of a timing group, by its name, as lists of floats."""
    tables = {}
    for kind, values in re.findall(r'(cell_rise|cell_fall|rise_transition|fall_transition)\([^)]*\) \{[^}]*?values\("([^"]+)"\)', group, re.S):
        tables[kind] = [float(value) for value in values.split(",")]
    return tables


with open(args.nominal) as source:
    nominal = source.read()
with open(args.register) as source:
    register = source.read()
with open(args.reset) as source:
    reset = source.read()
with open(args.ports) as source:
    pairs = [line.split() for line in source if line.strip()]

failures = [f"{args.ports}: line {' '.join(pair)} is not a port and a reset input" for pair in pairs if len(pair) != 2]
pairs = [pair for pair in pairs if len(pair) == 2]
ports = [port for port, _ in pairs]
resets = dict(pairs)

if not ports:
    failures.append(f"{args.ports} names no port")

replacements = []
bare = {"nominal": nominal, "register": register, "reset": reset}
for name in ports:
    try:
        places = {label: pin_group(text, name) for label, text in (("nominal", nominal), ("register", register), ("reset", reset))}
    except ValueError as error:
        failures.append(f"{name}: {error}")
        continue
    groups = {}
    for label, text in (("nominal", nominal), ("register", register), ("reset", reset)):
        found = timing_groups(text, *places[label])
        if len(found) != 1:
            failures.append(f"{name}: {len(found)} timing groups in the {label} model")
            break
        groups[label] = text[found[0][0]:found[0][1]]
    else:
        # Each path's arc against the first model's, which is the later path's
        tables = {label: arc_values(group) for label, group in groups.items()}
        kept = []
        for label in ("register", "reset"):
            earlier = False
            for kind in ("cell_rise", "cell_fall"):
                if kind not in tables[label] or kind not in tables["nominal"]:
                    failures.append(f"{name}: the {label} or the first model has no {kind} table")
                    continue
                other = tables["reset" if label == "register" else "register"].get(kind, [])
                differences = [(a - b) * 1000 for a, b in zip(tables[label][kind], tables["nominal"][kind])]
                if max(differences) > args.limit_ps:
                    failures.append(f"{name}: the {label} path's {kind} arc is {max(differences):.1f} ps later than the first model's")
                # Kept where it is the earliest of the three arcs
                earlier |= any((a - min(b, c)) * 1000 < -args.limit_ps
                               for a, b, c in zip(tables[label][kind], tables["nominal"][kind], other))
            if earlier:
                kept.append(label)
        if not kept:
            failures.append(f"{name}: neither path changes the port earlier than the first model's arc")
        start, end = timing_groups(nominal, *places["nominal"])[0]
        conditions = {"register": resets[name], "reset": "!" + resets[name]}
        added = []
        for label in kept:
            group, count = re.subn(r'(\n( *)related_pin : "[^"]+";)',
                                   lambda found: f'{found.group(1)}\n{found.group(2)}when : "{conditions[label]}";'
                                   f'\n{found.group(2)}sdf_cond : "{resets[name]} == 1\'b{0 if label == "reset" else 1}";',
                                   groups[label], count=1)
            if count != 1:
                failures.append(f"{name}: the {label} path's arc has no related pin")
            added.append(group)
        replacements.append((start, end, "\n".join([groups["nominal"]] + added),
                             f"{name} ({', '.join(f'{label} when {conditions[label]}' for label in kept)})"))
        # Outside the gated pins the three models must be the same
        for label in bare:
            text = bare[label]
            first, last = timing_groups(text, *pin_group(text, name))[0]
            bare[label] = text[:first] + f"<{name}>" + text[last:]

# Outside those groups the three are one model: the same groups, pins and tables. Their
# numbers may differ by a few ps where an input's path meets a gated port's net, and the
# first model's are the block's.
if not failures:
    shapes = {label: re.sub(r"-?[0-9]+\.[0-9]+(e-?[0-9]+)?", "#", text) for label, text in bare.items()}
    if shapes["register"] != shapes["nominal"] or shapes["reset"] != shapes["nominal"]:
        failures.append("the three models differ outside the gated ports' timing groups")

if failures:
    for line in failures:
        print(f"FAIL: {line}")
    sys.exit(1)

merged = nominal
for start, end, text, name in sorted(replacements, reverse=True):
    merged = merged[:start] + text + merged[end:]
with open(args.output, "w") as target:
    target.write(merged)
print(f"{len(replacements)} gated ports given the arc of their earlier path: {' '.join(sorted(name for *_, name in replacements))}")
