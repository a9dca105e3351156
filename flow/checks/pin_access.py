#!/usr/bin/env python3
"""Pin access of a block abstract: each pin free of obstruction, with a corridor, and the block covered elsewhere."""

import argparse
import pathlib
import re
import sys

RECT = re.compile(r"^\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;")


class LefError(Exception):
    pass


def read_text(path):
    if not pathlib.Path(path).is_file():
        raise LefError(f"{path} does not exist")
    return pathlib.Path(path).read_text()


def routing_layers(path):
    """Routing layers from bottom to top, each with its width, spacing and widest table spacing in database units."""
    text = read_text(path)
    unit = int(re.search(r"DATABASE\s+MICRONS\s+(\d+)", text).group(1))
    layers = {}
    for match in re.finditer(r"^LAYER (\S+)\n(.*?)^END \1[ \t]*$", text, re.S | re.M):
        body = re.sub(r'PROPERTY\s+\S+\s+".*?"\s*;', "", match.group(2), flags=re.S)
        if not re.search(r"^\s*TYPE\s+ROUTING\s*;", body, re.M):
            continue
        width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
        spacing = re.search(r"^\s*SPACING\s+([\d.]+)\s*;", body, re.M)
        spacings = [float(spacing.group(1))] if spacing else []
        table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH\s+(.*?);", body, re.S)
        if table:
            rows = [row.split()[1:] for row in re.split(r"\bWIDTH\b", table.group(1))[1:]]
            spacings += [float(rows[0][0])] if not spacing else []
            spacings += [float(value) for row in rows for value in row]
        rules = None
        if width and spacings:
            rules = (round(float(width.group(1)) * unit), round(spacings[0] * unit), round(max(spacings) * unit))
        layers[match.group(1)] = rules
    if not layers:
        raise LefError(f"{path} has no routing layer")
    return unit, layers


def macros(path, tech_unit):
    """Each macro's size, pin shapes and obstructions, in the technology's database units."""
    text = read_text(path)

    def rects(body):
        shapes, layer, rule_width = [], None, {}
        for line in body.splitlines():
            layer_match = re.match(r"^\s*LAYER\s+(\S+)(.*);", line)
            if layer_match:
                layer = layer_match.group(1)
                design_width = re.search(r"DESIGNRULEWIDTH\s+([\d.]+)", layer_match.group(2))
                if design_width:
                    rule_width[layer] = round(float(design_width.group(1)) * tech_unit)
            elif RECT.match(line):
                if layer is None:
                    raise LefError(f"{path}: a RECT before any LAYER")
                shapes.append((layer, tuple(round(float(value) * tech_unit) for value in RECT.match(line).groups())))
            elif re.match(r"^\s*(POLYGON|VIA)\b", line):
                raise LefError(f"{path}: {line.strip()[:40]} is not read by this check")
        return shapes, rule_width

    found = []
    for match in re.finditer(r"^MACRO (\S+)\n(.*?)^END \1[ \t]*$", text, re.S | re.M):
        name, body = match.groups()
        size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
        if not size:
            raise LefError(f"{path}: macro {name} has no SIZE")
        pins = []
        for pin in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1[ \t]*$", body, re.S | re.M):
            use = re.search(r"^\s*USE\s+(\w+)", pin.group(2), re.M)
            shapes, _ = rects(pin.group(2))
            pins += [(pin.group(1), use.group(1) if use else "SIGNAL", layer, box) for layer, box in shapes]
        obstruction = re.search(r"^\s*OBS\n(.*?)^\s*END\b", body, re.S | re.M)
        blocked, rule_width = rects(obstruction.group(1)) if obstruction else ([], {})
        found.append((name, tuple(round(float(value) * tech_unit) for value in size.groups()), pins, blocked, rule_width))
    if not found:
        raise LefError(f"{path} holds no macro")
    return found


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def open_area(width, height, covers, allowed):
    """Area of the block that neither a cover nor an allowed opening holds, and one such spot."""
    edges = sorted({0, width, *(x for box in covers + allowed for x in (box[0], box[2]) if 0 < x < width)})
    area, spot = 0, None
    for left, right in zip(edges, edges[1:]):
        spans = sorted((box[1], box[3]) for box in covers + allowed if box[0] < right and left < box[2])
        bottom = 0
        for low, high in spans + [(height, height)]:
            if low > bottom:
                area += (right - left) * (low - bottom)
                spot = spot or (left, bottom, right, low)
            bottom = max(bottom, high)
    return area, spot


def check(name, size, pins, blocked, rule_width, unit, layers):
    width, height = size
    order = list(layers)

    def microns(box):
        return "(" + " ".join(f"{value / unit:g}" for value in box) + ")"

    by_layer = {}
    for layer, box in blocked:
        by_layer.setdefault(layer, []).append(box)
    faults, inside, no_corridor, openings = [], 0, 0, {}

    for pin, use, layer, box in pins:
        if layers.get(layer) is None:
            raise LefError(f"pin {pin} lies on {layer}, which has no routing rules in the technology")
        layer_width, spacing, widest = layers[layer]
        # a large obstruction counts as wide metal unless the abstract gives it a width
        design_width = rule_width.get(layer)
        margin = spacing if design_width is not None and design_width <= layer_width else widest
        opening = (max(0, box[0] - margin), max(0, box[1] - margin),
                   min(width, box[2] + margin), min(height, box[3] + margin))
        openings.setdefault(layer, []).append(opening)
        at_edge = box[0] <= 0 or box[1] <= 0 or box[2] >= width or box[3] >= height
        above = order[order.index(layer) + 1] if order.index(layer) + 1 < len(order) else None
        if any(overlap(box, cover) for cover in by_layer.get(layer, [])):
            inside += 1
            faults.append(f"pin {pin} {microns(box)} on {layer} lies inside an obstruction")
        elif at_edge and any(overlap(opening, cover) for cover in by_layer.get(layer, [])):
            no_corridor += 1
            faults.append(f"pin {pin} {microns(box)} on {layer} has no corridor of {margin / unit:g} um "
                          f"beside it free of obstruction")
        elif not at_edge and above and any(overlap(box, cover) for cover in by_layer.get(above, [])):
            no_corridor += 1
            faults.append(f"pin {pin} {microns(box)} on {layer} lies inside the block and is covered on {above}")

    # every layer up to the highest used stays covered outside the openings
    used = [order.index(layer) for layer in list(by_layer) + [layer for _, _, layer, _ in pins] if layer in layers]
    gaps = []
    for layer in order[:max(used) + 1] if used else []:
        area, spot = open_area(width, height, by_layer.get(layer, []), openings.get(layer, []))
        if area:
            gaps.append(f"{layer} {area / unit / unit:.3f} um2")
            faults.append(f"{layer}: {area / unit / unit:.3f} um2 of the block open outside the pin openings, "
                          f"first at {microns(spot)}")

    signal = sum(use not in ("POWER", "GROUND") for _, use, _, _ in pins)
    verdict = "FAIL" if faults else "PASS"
    print(f"{name}: {len(pins)} pin shapes ({signal} signal), {inside} inside an obstruction, "
          f"{no_corridor} without a corridor, open outside the openings: {', '.join(gaps) or 'none'} "
          f"({order[0]} to {order[max(used)] if used else order[0]})  {verdict}")
    for fault in faults[:20]:
        print(f"  {fault}")
    if len(faults) > 20:
        print(f"  and {len(faults) - 20} more")
    if not pins:
        print(f"  FAIL {name} has no pin")
        return False
    return not faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", nargs="+", help="block abstracts")
    parser.add_argument("--tech", required=True, help="the technology LEF")
    arguments = parser.parse_args()
    passed = True
    try:
        unit, layers = routing_layers(arguments.tech)
        for path in arguments.lef:
            print(f"pin access: {path}")
            for macro in macros(path, unit):
                passed &= check(*macro, unit, layers)
    except (LefError, OSError) as error:
        print(f"FAIL pin access: {error}")
        return 1
    print("PASS" if passed else "FAIL pin access")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
