#!/usr/bin/env python3
"""The top's outline against near 2:1, long side east-west, and its channels against 12 um."""

import argparse
import pathlib
import subprocess
import sys
import tempfile

ASPECT = 2.0
ASPECT_TOLERANCE = 0.1
MAX_CHANNEL_UM = 12.0
COPIES = 8

LISTING = """
read_db {database}
set block [ord::get_db_block]
puts "unit [$block getDbUnitsPerMicron]"
set die [$block getDieArea]
puts "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {{
  if {{[[$inst getMaster] getName] eq "{master}"}} {{
    set box [$inst getBBox]
    puts "partition [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }}
}}
puts "listed"
"""


def listing(database, master):
    if not pathlib.Path(database).is_file():
        raise RuntimeError(f"{database} does not exist")
    with tempfile.NamedTemporaryFile("w", suffix=".tcl") as script:
        script.write(LISTING.format(database=database, master=master))
        script.flush()
        result = subprocess.run(["openroad", "-no_splash", "-exit", script.name], capture_output=True, text=True)
    if result.returncode or "listed" not in result.stdout.splitlines():
        raise RuntimeError(f"openroad could not list {database}: {(result.stderr + result.stdout)[-500:]}")
    unit, die, partitions = None, None, {}
    for line in result.stdout.splitlines():
        fields = line.split()
        if line.startswith("unit "):
            unit = int(fields[1])
        elif line.startswith("die "):
            die = tuple(map(int, fields[1:5]))
        elif line.startswith("partition "):
            partitions[fields[1]] = tuple(map(int, fields[2:6]))
    if unit is None or die is None:
        raise RuntimeError(f"the listing of {database} has no unit or die")
    return unit, die, partitions


def channels(die, boxes):
    """For each box and side, the gap to the nearest facing box or to the die's edge."""
    found = []
    for name, box in boxes.items():
        others = [other for key, other in boxes.items() if key != name]
        west = [box[0] - other[2] for other in others if other[2] <= box[0] and other[1] < box[3] and box[1] < other[3]]
        east = [other[0] - box[2] for other in others if other[0] >= box[2] and other[1] < box[3] and box[1] < other[3]]
        south = [box[1] - other[3] for other in others if other[3] <= box[1] and other[0] < box[2] and box[0] < other[2]]
        north = [other[1] - box[3] for other in others if other[1] >= box[3] and other[0] < box[2] and box[0] < other[2]]
        found += [(name, "west", min(west, default=box[0] - die[0])), (name, "east", min(east, default=die[2] - box[2])),
                  (name, "south", min(south, default=box[1] - die[1])), (name, "north", min(north, default=die[3] - box[3]))]
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("database", help="the top's final database")
    parser.add_argument("--master", default="beam_partition", help="the hardened partition's master")
    arguments = parser.parse_args()
    failures = 0

    def item(passed, text):
        nonlocal failures
        failures += not passed
        print(f"{'PASS' if passed else 'FAIL'} {text}")

    try:
        unit, die, partitions = listing(arguments.database, arguments.master)
    except RuntimeError as error:
        item(False, f"outline could not be read: {error}")
        print("outline: FAIL, 1 failures")
        return 1

    width, height = (die[2] - die[0]) / unit, (die[3] - die[1]) / unit
    aspect = width / height if height else 0.0
    item(abs(aspect - ASPECT) <= ASPECT_TOLERANCE * ASPECT and width > height,
         f"outline: {width:.2f} x {height:.2f} um, {aspect:.2f}:1 (near {ASPECT:.0f}:1 read as within "
         f"{100 * ASPECT_TOLERANCE:.0f}%), long side {'east-west' if width > height else 'north-south'}")
    item(len(partitions) == COPIES, f"partitions: {len(partitions)} instances of {arguments.master}, {COPIES} expected")
    overlaps = [(a, b) for a in partitions for b in partitions if a < b and
                partitions[a][0] < partitions[b][2] and partitions[b][0] < partitions[a][2] and
                partitions[a][1] < partitions[b][3] and partitions[b][1] < partitions[a][3]]
    outside = [name for name, box in partitions.items()
               if box[0] < die[0] or box[1] < die[1] or box[2] > die[2] or box[3] > die[3]]
    item(not overlaps and not outside, f"partitions: {len(overlaps)} overlaps, {len(outside)} outside the die")
    if partitions:
        gaps = channels(die, partitions)
        wide = [(name, side, gap / unit) for name, side, gap in gaps if gap / unit > MAX_CHANNEL_UM]
        by_side = {}
        for _, side, gap in gaps:
            by_side.setdefault(side, []).append(gap / unit)
        shown = ", ".join(f"{side} {min(values):.2f} to {max(values):.2f}" for side, values in by_side.items())
        item(not wide, f"channels: widest {max(gap for _, _, gap in gaps) / unit:.2f} um against "
             f"{MAX_CHANNEL_UM:.0f} um ({shown} um beside each partition)")
        for name, side, gap in wide[:10]:
            print(f"     {name} {side}: {gap:.2f} um")
    print(f"outline: {'FAIL' if failures else 'PASS'}, {failures} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
