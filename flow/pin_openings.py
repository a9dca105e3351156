#!/usr/bin/env python3
"""Opens a block abstract's whole-layer obstruction around each pin, on the pin's own layer."""

import argparse
import collections
import re

RECT = re.compile(r"^\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;")
LAYER = re.compile(r"^\s*LAYER\s+(\S+)\s*;")


def uncovered(width, height, holes):
    """Rectangles that cover the block outside the holes, in vertical slabs."""
    edges = sorted({0, width, *(x for hole in holes for x in (hole[0], hole[2]))})
    slabs = []
    for left, right in zip(edges, edges[1:]):
        spans = sorted((hole[1], hole[3]) for hole in holes if hole[0] < right and left < hole[2])
        free, bottom = [], 0
        for low, high in spans:
            if low > bottom:
                free.append((bottom, low))
            bottom = max(bottom, high)
        if bottom < height:
            free.append((bottom, height))
        if slabs and slabs[-1][1] == left and slabs[-1][2] == free:
            slabs[-1][1] = right
        else:
            slabs.append([left, right, free])
    return [(left, low, right, high) for left, right, free in slabs for low, high in free]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--rule", nargs=3, action="append", default=[], metavar=("LAYER", "WIDTH", "SPACING"),
                        help="minimum width and spacing of a routing layer, in um")
    arguments = parser.parse_args()
    source, target = arguments.source, arguments.target
    widths = {layer: float(width) for layer, width, _ in arguments.rule}
    spacings = {layer: float(spacing) for layer, _, spacing in arguments.rule}
    with open(source) as stream:
        text = stream.read()

    unit = int(re.search(r"DATABASE MICRONS (\d+)", text).group(1))
    decimals = len(str(unit)) - 1
    if len(re.findall(r"^MACRO ", text, re.M)) != 1:
        raise SystemExit(f"pin openings: {source} must hold exactly one macro")
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    width, height = (round(float(value) * unit) for value in size.groups())

    # pin shapes, each grown by its layer's spacing and kept inside the block
    openings = collections.defaultdict(list)
    edge_layers = set()
    pins = 0
    for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.S | re.M):
        pins += 1
        layer = None
        for line in pin.group(2).splitlines():
            if LAYER.match(line):
                layer = LAYER.match(line).group(1)
            elif RECT.match(line):
                if layer not in spacings:
                    raise SystemExit(f"pin openings: no spacing given for {layer} (pin {pin.group(1)})")
                margin = round(spacings[layer] * unit)
                x0, y0, x1, y1 = (round(float(value) * unit) for value in RECT.match(line).groups())
                if min(x0, y0) <= 0 or x1 >= width or y1 >= height:
                    edge_layers.add(layer)
                openings[layer].append((max(0, x0 - margin), max(0, y0 - margin),
                                        min(width, x1 + margin), min(height, y1 + margin)))

    # obstruction: each pin layer's single cover becomes the block outside the openings
    # The router takes a large obstruction as wide metal, 0.072 um from any
    # wire on M4 and M5, and with these openings alone found no access point
    # at the edge (DRT-0073 in a trial route). Within a micron of its edge the
    # partition holds only minimum-width wires, so the edge pins' layers are
    # covered at minimum width.
    obstruction = re.search(r"^  OBS\n(.*?)^  END\n", text, re.S | re.M)
    if obstruction is None:
        raise SystemExit(f"pin openings: {source} has no obstruction")
    lines, layer, opened = [], None, {}
    for line in obstruction.group(1).splitlines():
        if LAYER.match(line):
            layer = LAYER.match(line).group(1)
            if layer in edge_layers:
                line = f"    LAYER {layer} DESIGNRULEWIDTH {widths[layer]:g} ;"
            lines.append(line)
        elif RECT.match(line) and layer in openings:
            cover = tuple(round(float(value) * unit) for value in RECT.match(line).groups())
            if cover != (0, 0, width, height) or layer in opened:
                raise SystemExit(f"pin openings: the obstruction on {layer} is not one rectangle over the whole block")
            opened[layer] = uncovered(width, height, openings[layer])
            for rect in opened[layer]:
                lines.append("     RECT  " + " ".join(f"{value / unit:.{decimals}f}".rstrip("0").rstrip(".")
                                                     for value in rect) + " ;")
        else:
            lines.append(line)
    text = text[:obstruction.start(1)] + "\n".join(lines) + "\n" + text[obstruction.end(1):]

    with open(target, "w") as stream:
        stream.write(text)
    summary = ", ".join(f"{layer} {len(openings[layer])} openings in {len(rects)} rectangles"
                        for layer, rects in sorted(opened.items()))
    print(f"pin openings: {pins} pins; {summary or 'no pin layer is obstructed'}")


if __name__ == "__main__":
    main()
