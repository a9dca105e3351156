#!/usr/bin/env python3
"""Copies the partition's LEF with each supply pin rectangle cut into pieces along its length."""

import re
import sys


def cut(match, piece):
    x0, y0, x1, y1 = (float(value) for value in match.groups())
    lines = []
    if x1 - x0 >= y1 - y0:
        edges = [x0 + piece * index for index in range(int((x1 - x0) // piece) + 1)] + [x1]
        edges = sorted(set(round(edge, 3) for edge in edges if x0 <= edge <= x1))
        for left, right in zip(edges, edges[1:]):
            lines.append(f"        RECT  {left:.3f} {y0:.3f} {right:.3f} {y1:.3f} ;")
    else:
        edges = [y0 + piece * index for index in range(int((y1 - y0) // piece) + 1)] + [y1]
        edges = sorted(set(round(edge, 3) for edge in edges if y0 <= edge <= y1))
        for low, high in zip(edges, edges[1:]):
            lines.append(f"        RECT  {x0:.3f} {low:.3f} {x1:.3f} {high:.3f} ;")
    return "\n".join(lines)


def main():
    source, target, piece, *nets = sys.argv[1:]
    piece = float(piece)
    with open(source) as stream:
        text = stream.read()
    pieces = 0
    for net in nets:
        pin = re.search(rf"^\s*PIN {net}\n.*?^\s*END {net}\n", text, re.S | re.M)
        if pin is None:
            raise SystemExit(f"supply pins: {source} has no pin {net}")
        body = re.sub(r"^\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;",
                      lambda match: cut(match, piece), pin.group(0), flags=re.M)
        pieces += body.count("RECT")
        text = text[:pin.start()] + body + text[pin.end():]
    with open(target, "w") as stream:
        stream.write(text)
    print(f"supply pins: {pieces} pieces of at most {piece} um in {target}")


if __name__ == "__main__":
    main()
