#!/usr/bin/env python3
"""Per-layer wire resistance and capacitance fitted to an extraction.

Reads a routed DEF and the SPEF that sign-off's extraction wrote for it, adds
up each net's routed length per layer and its vias per cut layer, and solves
for the resistance and capacitance per micron of each layer by least squares
over every signal net. Writes the set_layer_rc commands that the flow's
estimates then use.
"""

import argparse
import re
import sys
from collections import defaultdict

import numpy

ROUTING = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]


def via_layers(paths):
    """Cut layer of each via name in the LEF and DEF files given."""
    cuts = {}
    for path in paths:
        name = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "VIA" and len(words) >= 2:
                    name = words[1]
                elif words[0] == "-" and len(words) >= 2 and name is None:
                    name = words[1]
                elif name and words[0] == "LAYER" and len(words) >= 2 and re.fullmatch(r"V\d", words[1]):
                    cuts[name] = words[1]
                elif name and words[0] == "+" and len(words) >= 5 and words[1] == "LAYERS":
                    cuts[name] = words[3]
                elif words[0] == "END" and len(words) >= 2 and words[1] == name:
                    name = None
                elif line.rstrip().endswith(";") and words[0] in ("+", "-") and name and path.endswith(".def"):
                    name = None
    return cuts


def def_wiring(path, cuts):
    """Length per routing layer and vias per cut layer of each net."""
    units = 1000.0
    wiring = {}
    in_nets = False
    net = None
    unknown = set()
    with open(path) as stream:
        text_net = []
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("NETS "):
                in_nets = True
                continue
            if not in_nets:
                continue
            if line.startswith("END NETS"):
                break
            text_net.append(line)
            if not line.rstrip().endswith(";"):
                continue
            statement = " ".join(text_net)
            text_net = []
            words = statement.replace("(", " ( ").replace(")", " ) ").split()
            if not words or words[0] != "-":
                continue
            net = words[1]
            lengths = defaultdict(float)
            vias = defaultdict(int)
            index = 0
            layer = None
            last = None
            while index < len(words):
                word = words[index]
                if word in ("ROUTED", "NEW", "FIXED", "COVER"):
                    layer = words[index + 1]
                    last = None
                    index += 2
                    continue
                if word == "(" and layer:
                    x, y = words[index + 1], words[index + 2]
                    close = words.index(")", index)
                    if last is None:
                        last = (float(x), float(y))
                    else:
                        x = last[0] if x == "*" else float(x)
                        y = last[1] if y == "*" else float(y)
                        lengths[layer] += (abs(x - last[0]) + abs(y - last[1])) / units
                        last = (x, y)
                    index = close + 1
                    continue
                if word == "RECT":
                    # a patch, its box relative to the last point
                    index = words.index(")", index) + 1
                    continue
                if layer and word in cuts:
                    vias[cuts[word]] += 1
                elif layer and word not in ("+", "SHAPE", "STRIPE", "RECT", "MASK", "VIRTUAL") and \
                        not re.fullmatch(r"[-\d.*]+", word) and word != ";" and word not in ROUTING:
                    if word.startswith(("VIA", "via")) or "_via" in word.lower():
                        unknown.add(word)
                index += 1
            wiring[net] = (lengths, vias)
    if unknown:
        raise SystemExit(f"rc_fit: vias of no known cut layer: {sorted(unknown)[:10]}")
    return wiring


def spef_totals(path):
    """Total capacitance (fF) and summed resistance (ohm) of each net."""
    names = {}
    totals = {}
    net = None
    section = None
    c_scale, r_scale = 1e3, 1.0
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "*C_UNIT":
                c_scale = float(words[1]) * {"PF": 1e3, "FF": 1.0}[words[2]]
            elif key == "*R_UNIT":
                r_scale = float(words[1]) * {"OHM": 1.0, "KOHM": 1e3}[words[2]]
            elif key.startswith("*") and key[1:].isdigit() and len(words) == 2 and net is None:
                names[key] = words[1]
            elif key == "*D_NET":
                net = names.get(words[1], words[1])
                totals[net] = [float(words[2]) * c_scale, 0.0]
                section = None
            elif key in ("*CONN", "*CAP", "*RES"):
                section = key
            elif key == "*END":
                net = None
                section = None
            elif section == "*RES" and net is not None:
                totals[net][1] += float(words[3]) * r_scale
    return {name.replace("\\", ""): value for name, value in totals.items()}


def fit(rows, targets):
    matrix = numpy.array(rows)
    solution, *_ = numpy.linalg.lstsq(matrix, numpy.array(targets), rcond=None)
    predicted = matrix @ solution
    error = numpy.abs(predicted - targets) / numpy.maximum(targets, 1e-9)
    return solution, float(numpy.median(error)), float(numpy.percentile(error, 90))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--note", default="", help="the run that the extraction comes from")
    parser.add_argument("--min-length", type=float, default=20.0, help="shortest net used, in um")
    args = parser.parse_args()

    cuts = via_layers(args.lef + [args.def_file])
    wiring = def_wiring(args.def_file, cuts)
    extracted = spef_totals(args.spef)
    layers = [layer for layer in ROUTING if any(w[0].get(layer, 0) > 0 for w in wiring.values())]
    cut_layers = sorted({cut for w in wiring.values() for cut in w[1]})
    if not layers or not extracted:
        raise SystemExit("rc_fit: no routed nets or no extracted nets read")

    rows_c, caps, rows_r, ress = [], [], [], []
    for name, (lengths, vias) in wiring.items():
        total = sum(lengths.values())
        if total < args.min_length or name not in extracted:
            continue
        cap, res = extracted[name]
        rows_c.append([lengths.get(layer, 0.0) for layer in layers])
        caps.append(cap)
        rows_r.append([lengths.get(layer, 0.0) for layer in layers] + [vias.get(cut, 0) for cut in cut_layers])
        ress.append(res)
    if len(caps) < 100:
        raise SystemExit(f"rc_fit: only {len(caps)} nets matched between the DEF and the SPEF")

    c_per_um, c_median, c_p90 = fit(rows_c, caps)
    r_per_um, r_median, r_p90 = fit(rows_r, ress)
    used = numpy.array(rows_c).sum(axis=0)
    with open(args.out, "w") as stream:
        stream.write(f"# Generated by flow/rc_fit.py from {len(caps)} routed nets of at least "
                     f"{args.min_length:.0f} um{', ' + args.note if args.note else ''}\n")
        stream.write(f"# capacitance fit: median error {100 * c_median:.1f}%, 90th percentile {100 * c_p90:.1f}%\n")
        stream.write(f"# resistance fit: median error {100 * r_median:.1f}%, 90th percentile {100 * r_p90:.1f}%\n")
        for index, layer in enumerate(layers):
            resistance = r_per_um[index] / 1e3
            capacitance = c_per_um[index]
            if resistance <= 0 or capacitance <= 0:
                raise SystemExit(f"rc_fit: {layer} fitted to r {resistance} c {capacitance}; too little wire on it")
            stream.write(f"set_layer_rc -layer {layer} -resistance {resistance:.5e} -capacitance {capacitance:.5e}"
                         f"  ;# {used[index]:.0f} um routed\n")
        signal = used / used.sum()
        stream.write("# placement estimates: the routed mix of layers\n")
        stream.write(f"set_wire_rc -signal -resistance {float(signal @ r_per_um[:len(layers)]) / 1e3:.5e} "
                     f"-capacitance {float(signal @ c_per_um):.5e}\n")
    print(open(args.out).read())


if __name__ == "__main__":
    sys.exit(main())
