"""Nets across each line of the top's channels, against the channel's tracks."""

import math
import os

import openroad

# STAGE=5_global_place KIT=build/kit/asap7 LEVEL=beamspace_combiner OUT=build/beamspace_combiner \
#   openroad -python -exit flow/top/channel_demand.py   (writes reports/STAGE.channels.txt)

# Over the partitions the top routes north-south on M7 alone, so east-west
# wires run in the south, row and north channels on M2, M4 and M6. A net
# counts at a line across a channel when it has pins in the channel on both
# sides of it, a lower bound on the wires there. A count above the tracks
# sends nets round a partition. The upright channels count the same way on
# M3, M5 and M7, where M7 also runs over the partitions.
STEP = 10.0
# horizontal layers and the global route stage's adjustments
# (flow/top/global_route.tcl)
LAYERS = {"M2": 0.50, "M4": 0.10, "M6": 0.10}
UPRIGHT = {"M3": 0.30, "M5": 0.10, "M7": 0.10}

tech = openroad.Tech()
design = openroad.Design(tech)
tcl = design.evalTclString
tcl("source flow/top/common.tcl")
stage = os.environ["STAGE"]
tcl(f"read_db $out/{stage}.odb")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()

ys = sorted({v / dbu for inst in block.getInsts() if inst.getMaster().isBlock()
             for v in (inst.getBBox().yMin(), inst.getBBox().yMax())})
if len(ys) != 8:
    raise SystemExit(f"channel_demand: expected four rows of partitions, found edges {ys}")
die = block.getDieArea()
die_x, die_y = die.xMax() / dbu, die.yMax() / dbu
xs = sorted({v / dbu for inst in block.getInsts() if inst.getMaster().isBlock()
             for v in (inst.getBBox().xMin(), inst.getBBox().xMax())})
if len(xs) != 4:
    raise SystemExit(f"channel_demand: expected two columns of partitions, found edges {xs}")

# channel -> (the axis that it runs along, its extent across, its layers)
channels = {"south": ("x", (0.0, ys[0]), LAYERS)}
for row in range(3):
    channels[f"row{row}"] = ("x", (ys[2 * row + 1], ys[2 * row + 2]), LAYERS)
channels["north"] = ("x", (ys[7], die_y), LAYERS)
channels["west"] = ("y", (0.0, xs[0]), UPRIGHT)
channels["middle"] = ("y", (xs[1], xs[2]), UPRIGHT)
channels["east"] = ("y", (xs[3], die_x), UPRIGHT)

pitch = {layer.getName(): layer.getPitch() / dbu for layer in design.getTech().getDB().getTech().getLayers()
         if layer.getName() in LAYERS or layer.getName() in UPRIGHT}
missing = (set(LAYERS) | set(UPRIGHT)) - set(pitch)
if missing:
    raise SystemExit(f"channel_demand: no pitch for {sorted(missing)}")


def crossed(values):
    """Steps whose line at step * STEP lies between the lowest and the highest value."""
    return range(math.ceil(min(values) / STEP), math.floor(max(values) / STEP) + 1)


def centre(box):
    return (box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu


count = {name: [0] * (int((die_x if axis == "x" else die_y) // STEP) + 1)
         for name, (axis, _, _) in channels.items()}
nets = 0
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    points = []
    for iterm in net.getITerms():
        inst = iterm.getInst()
        points.append(centre(iterm.getBBox() if inst.getMaster().isBlock() else inst.getBBox()))
    points += [centre(bterm.getBBox()) for bterm in net.getBTerms()]
    if len(points) < 2:
        continue
    nets += 1
    for name, (axis, (low, high), _) in channels.items():
        along = [x if axis == "x" else y for x, y in points if low - 0.6 <= (y if axis == "x" else x) <= high + 0.6]
        if len(along) < 2:
            continue
        for step in crossed(along):
            count[name][step] += 1

path = os.path.join(tcl("set reports"), f"{stage}.channels.txt")
with open(path, "w") as out:
    out.write(f"# {stage}: nets with pins on both sides of each line {STEP:.0f} um apart across a channel, "
              f"against its tracks along it (east-west {', '.join(f'{k} less {v:.2f}' for k, v in LAYERS.items())}; "
              f"north-south {', '.join(f'{k} less {v:.2f}' for k, v in UPRIGHT.items())})\n")
    for name, (axis, (low, high), layers) in channels.items():
        tracks = sum((high - low) / pitch[layer] * (1 - adjust) for layer, adjust in layers.items())
        worst = max(count[name])
        over = [f"{step * STEP:.0f}" for step, value in enumerate(count[name]) if value > tracks]
        out.write(f"{name:6s} {high - low:6.2f} um  tracks {tracks:5.0f}  most {worst:4d} at {axis} = "
                  f"{count[name].index(worst) * STEP:.0f} um  over at {' '.join(over) if over else 'none'}\n")
        out.write("       " + " ".join(f"{value:3d}" for value in count[name]) + "\n")
print(open(path).read())
print(f"channel_demand: {nets} nets counted")
