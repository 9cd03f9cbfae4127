"""Fit per-layer wire resistance and capacitance to an extraction and write them as Tcl."""

import argparse
import re

import numpy

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
CUTS = ["Via1", "Via2", "Via3", "Via4", "TopVia1"]


def read_wires(path):
    nets = {}
    with open(path) as source:
        header = source.readline().rstrip("\n").split("\t")
        for line in source:
            fields = dict(zip(header, line.rstrip("\n").split("\t")))
            nets[fields["net"].replace("\\", "")] = {
                "type": fields["type"],
                "steiner": float(fields["steiner"]),
                "layers": [float(fields[layer]) for layer in LAYERS],
                "cuts": [int(fields[cut]) for cut in CUTS],
            }
    return nets


def read_spef(path):
    """Total capacitance (pF) and summed resistance (ohm) of each net."""
    names = {}
    totals = {}
    cap_unit = 1.0
    res_unit = 1.0
    net = None
    section = None
    with open(path) as source:
        for line in source:
            if line.startswith("*"):
                words = line.split()
                keyword = words[0]
                if keyword == "*C_UNIT":
                    cap_unit = float(words[1]) * {"PF": 1.0, "FF": 1e-3}[words[2].upper()]
                elif keyword == "*R_UNIT":
                    res_unit = float(words[1]) * {"OHM": 1.0, "KOHM": 1e3}[words[2].upper()]
                elif keyword == "*D_NET":
                    net = names.get(words[1], words[1].replace("\\", ""))
                    totals[net] = [float(words[2]) * cap_unit, 0.0]
                    section = None
                elif keyword in ("*CONN", "*CAP", "*RES", "*END", "*NAME_MAP", "*PORTS"):
                    section = keyword
                elif section == "*NAME_MAP" and re.match(r"^\*\d+$", keyword):
                    names[keyword] = words[1].replace("\\", "")
                continue
            if section == "*RES":
                words = line.split()
                if len(words) >= 4:
                    totals[net][1] += float(words[3]) * res_unit
    return totals


def fit(columns, target):
    solution, _, _, _ = numpy.linalg.lstsq(columns, target, rcond=None)
    return solution


def ratios(estimate, target):
    ratio = estimate / target
    return ratio.mean(), ratio.std()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("wires", help="per-net routed lengths from flow/rc_fit.tcl")
    parser.add_argument("slow_spef")
    parser.add_argument("fast_spef")
    parser.add_argument("output", help="Tcl file of set_layer_rc and set_wire_rc commands")
    parser.add_argument("--source", default="", help="database named in the header")
    parser.add_argument("--long", type=float, default=200.0, help="routed length (um) above which a net counts as long")
    arguments = parser.parse_args()

    wires = read_wires(arguments.wires)
    extracted = {"slow": read_spef(arguments.slow_spef), "fast": read_spef(arguments.fast_spef)}
    names = [name for name in wires
             if sum(wires[name]["layers"]) > 0 and all(name in corner for corner in extracted.values())]
    used = [index for index, _ in enumerate(LAYERS)
            if sum(wires[name]["layers"][index] for name in names) > 0]
    lengths = numpy.array([[wires[name]["layers"][index] for index in used] for name in names])
    vias = numpy.array([wires[name]["cuts"] for name in names], dtype=float)
    steiner = numpy.array([wires[name]["steiner"] for name in names])
    clock = numpy.array([wires[name]["type"] == "clock" for name in names])
    routed = lengths.sum(axis=1)
    long = routed > arguments.long
    print(f"nets fitted {len(names)}, long nets {long.sum()}, clock nets {clock.sum()}")

    # Resistance, the same at both corners
    resistance = numpy.array([extracted["slow"][name][1] for name in names])
    via_used = [index for index in range(len(CUTS)) if vias[:, index].sum() > 0]
    solution = fit(numpy.hstack([lengths, vias[:, via_used]]), resistance)
    layer_res = dict(zip([LAYERS[index] for index in used], solution[:len(used)]))
    via_res = dict(zip([CUTS[index] for index in via_used], solution[len(used):]))

    # Capacitance per corner
    layer_cap = {}
    wire_rc = {}
    for corner, totals in extracted.items():
        capacitance = numpy.array([totals[name][0] for name in names])
        layer_cap[corner] = dict(zip([LAYERS[index] for index in used], fit(lengths, capacitance)))
        wire_rc[corner] = {}
        for kind, member in (("signal", ~clock), ("clock", clock)):
            select = member & (steiner > 0)
            wire_rc[corner][kind] = (
                fit(steiner[select, None], resistance[select])[0],
                fit(steiner[select, None], capacitance[select])[0],
            )
        estimate = lengths @ numpy.array([layer_cap[corner][LAYERS[index]] for index in used])
        mean, spread = ratios(estimate[long], capacitance[long])
        print(f"{corner}: layer fit on long nets, estimated/extracted capacitance mean {mean:.3f} spread {spread:.3f}")
        cap = wire_rc[corner]["signal"][1]
        mean, spread = ratios(cap * steiner[long & ~clock], capacitance[long & ~clock])
        print(f"{corner}: Steiner fit on long signal nets, capacitance mean {mean:.3f} spread {spread:.3f}")

    estimate = lengths @ numpy.array(list(layer_res.values())) + vias[:, via_used] @ numpy.array(list(via_res.values()))
    mean, spread = ratios(estimate[long], resistance[long])
    print(f"layer fit on long nets, estimated/extracted resistance mean {mean:.3f} spread {spread:.3f}")

    print(f"{'layer':10s} {'ohm/um':>8s} {'fF/um slow':>11s} {'fF/um fast':>11s}")
    for layer in layer_res:
        print(f"{layer:10s} {layer_res[layer]:8.4f} {layer_cap['slow'][layer] * 1e3:11.4f} {layer_cap['fast'][layer] * 1e3:11.4f}")
    for cut, value in via_res.items():
        print(f"{cut:10s} {value:8.2f} ohm")
    for kind in ("signal", "clock"):
        print(f"{kind:10s} {wire_rc['slow'][kind][0]:8.4f} {wire_rc['slow'][kind][1] * 1e3:11.4f} "
              f"{wire_rc['fast'][kind][1] * 1e3:11.4f}")

    write_tcl(arguments, layer_res, via_res, layer_cap, wire_rc)


def write_tcl(arguments, layer_res, via_res, layer_cap, wire_rc):
    # Resistance goes in kohm and capacitance in pF, the Liberty units
    lines = [f"# Generated by flow/rc_fit.py (make rc-fit) from {arguments.source}; do not edit", ""]
    lines.append("# Routing layers")
    lines.append("# Metal1 carries no routed wire in the fitted layout, so it takes Metal2's values.")
    layers = ["Metal1"] + list(layer_res) if "Metal1" not in layer_res else list(layer_res)
    for corner in ("slow", "fast"):
        for layer in layers:
            fitted = layer if layer in layer_res else "Metal2"
            lines.append(f"set_layer_rc -corner {corner} -layer {layer} "
                         f"-resistance {layer_res[fitted] * 1e-3:.5E} -capacitance {layer_cap[corner][fitted]:.5E}")
    lines.append("")
    lines.append("# Vias")
    for corner in ("slow", "fast"):
        for cut, value in via_res.items():
            lines.append(f"set_layer_rc -corner {corner} -via {cut} -resistance {value * 1e-3:.5E}")
    lines.append("")
    lines.append("# Placement estimates")
    lines.append("# Fitted on Steiner length, so the detour of the route and the vias are folded in.")
    for corner in ("slow", "fast"):
        for kind in ("signal", "clock"):
            res, cap = wire_rc[corner][kind]
            lines.append(f"set_wire_rc -corner {corner} -{kind} -resistance {res * 1e-3:.5E} -capacitance {cap:.5E}")
    with open(arguments.output, "w") as output:
        output.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
