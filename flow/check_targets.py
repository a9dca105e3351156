#!/usr/bin/env python3
"""Holds a placed level and its flow settings to the floorplan and scan targets."""

import argparse
import fnmatch
import math
import pathlib
import re
import subprocess
import sys
import tempfile

# the specification's targets
TARGETS = {
    "beam_partition": {"utilization": 0.53, "chains": 24, "max_length": 400, "layers": ("M2", "M6")},
}
UTILIZATION_TOLERANCE = 0.01
CLOCK_TOLERANCE = 5.0
FILL_TYPES = ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP")

# settings, layers, core, macros, cells and ports of one database
LISTING = """
if {{"{settings}" ne ""}} {{
  interp create settings
  set before [settings eval info vars]
  settings eval [list source {settings}]
  foreach name [settings eval info vars] {{
    if {{$name ni $before && ![settings eval [list array exists $name]]}} {{
      puts "setting $name [settings eval [list set $name]]"
    }}
  }}
}}
read_db {database}
set tech [ord::get_db_tech]
foreach layer [$tech getLayers] {{
  if {{[$layer getType] eq "ROUTING"}} {{
    puts "layer [$layer getName] [$layer getRoutingLevel] [$layer getDirection]"
  }}
}}
foreach lib [[ord::get_db] getLibs] {{
  foreach master [$lib getMasters] {{
    if {{[string match SDFH* [$master getName]]}} {{
      puts "master [$master getName] [$master getWidth] [$master getHeight]"
    }}
  }}
}}
set block [ord::get_db_block]
puts "unit [$block getDbUnitsPerMicron]"
puts "routing_limits [$block getMinRoutingLayer] [$block getMaxRoutingLayer]"
foreach name {{Die Core}} {{
  set box [$block get${{name}}Area]
  puts "[string tolower $name] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}}
puts "row_height [[[lindex [$block getRows] 0] getSite] getHeight]"
foreach blockage [$block getBlockages] {{
  set box [$blockage getBBox]
  puts "blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}}
foreach inst [$block getInsts] {{
  set master [$inst getMaster]
  set box [$inst getBBox]
  set corners "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  if {{[$master isBlock]}} {{
    set halo [$inst getHalo]
    if {{$halo eq "NULL"}} {{
      set halo none
    }} else {{
      set halo "[$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]"
    }}
    puts "macro [$inst getName] [$master getName] [$inst getOrient] $corners $halo"
  }} else {{
    puts "cell [$master getName] [$master getType] $corners"
  }}
}}
foreach term [$block getBTerms] {{
  if {{[$term getSigType] in {{POWER GROUND}}}} continue
  puts "port [$term getName]"
  foreach pin [$term getBPins] {{
    foreach box [$pin getBoxes] {{
      puts "pin [$term getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }}
  }}
}}
"""


class Listing:
    def __init__(self, text):
        self.settings = {}
        self.layers = {}
        self.masters = {}
        self.blockages = []
        self.macros = []
        self.cells = []
        self.ports = {}
        for line in text.splitlines():
            kind, _, rest = line.partition(" ")
            fields = rest.split()
            if kind == "setting":
                name, _, value = rest.partition(" ")
                self.settings[name] = value
            elif kind == "layer":
                self.layers[fields[0]] = (int(fields[1]), fields[2])
            elif kind == "master":
                self.masters[fields[0]] = int(fields[1]) * int(fields[2])
            elif kind == "unit":
                self.unit = int(fields[0])
            elif kind == "routing_limits":
                self.routing_limits = (int(fields[0]), int(fields[1]))
            elif kind in ("die", "core"):
                setattr(self, kind, tuple(map(int, fields)))
            elif kind == "row_height":
                self.row_height = int(fields[0])
            elif kind == "blockage":
                self.blockages.append(tuple(map(int, fields)))
            elif kind == "macro":
                halo = None if fields[7] == "none" else tuple(map(int, fields[7:11]))
                self.macros.append({"name": fields[0], "master": fields[1], "orient": fields[2],
                                    "box": tuple(map(int, fields[3:7])), "halo": halo})
            elif kind == "cell":
                self.cells.append((fields[0], fields[1], tuple(map(int, fields[2:6]))))
            elif kind == "port":
                self.ports[fields[0]] = []
            elif kind == "pin":
                self.ports[fields[0]].append((fields[1], tuple(map(int, fields[2:6]))))
        if not hasattr(self, "core") or not self.macros and not self.cells:
            raise RuntimeError("the listing holds no block")

    def um(self, value):
        return value / self.unit

    def um2(self, value):
        return value / self.unit / self.unit


def read_listing(database, settings=""):
    if not pathlib.Path(database).is_file():
        raise RuntimeError(f"{database} does not exist")
    with tempfile.NamedTemporaryFile("w", suffix=".tcl") as script:
        script.write(LISTING.format(database=database, settings=settings))
        script.flush()
        result = subprocess.run(["openroad", "-no_splash", "-exit", script.name], capture_output=True, text=True)
    if result.returncode or "[ERROR" in result.stdout:
        raise RuntimeError(f"openroad could not list {database}\n{result.stderr}{result.stdout[-2000:]}")
    return Listing(result.stdout)


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def grow(box, by):
    return (box[0] - by[0], box[1] - by[1], box[2] + by[2], box[3] + by[3])


def clip(box, limit):
    return (max(box[0], limit[0]), max(box[1], limit[1]), min(box[2], limit[2]), min(box[3], limit[3]))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def contains(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and outer[2] >= inner[2] and outer[3] >= inner[3]


def union_area(boxes):
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    total = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered, top = 0, None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        total += covered * (right - left)
    return total


def cell_area(listing, twins):
    # each DFFHQN as its SDFH twin when the level is not scanned yet
    total = 0
    for master, kind, box in listing.cells:
        if kind.startswith(FILL_TYPES):
            continue
        twin = re.sub(r"^DFFHQNx", "SDFHx", master) if twins else master
        total += listing.masters.get(twin, area(box))
    return total


class Report:
    def __init__(self):
        self.failures = 0

    def item(self, passed, text, details=()):
        if passed is None:
            verdict = "INFO"
        else:
            verdict = "PASS" if passed else "FAIL"
            self.failures += not passed
        print(f"{verdict} {text}")
        for line in list(details)[:10]:
            print(f"     {line}")


def check_utilization(report, target, floorplan, placed, halo):
    settings = placed.settings
    core = placed.core
    core_area = area(core)
    macro_area = sum(area(m["box"]) for m in placed.macros)
    kept_out = union_area([clip(grow(m["box"], halo), core) for m in placed.macros])
    x0, y0, x1, y1 = (placed.um(value) for value in core)
    report.item(x1 - x0 > y1 - y0, f"core: rectangle {x1 - x0:.2f} x {y1 - y0:.2f} um, "
                f"aspect {(x1 - x0) / (y1 - y0):.2f}, long side {'east-west' if x1 - x0 > y1 - y0 else 'north-south'}")

    sized = cell_area(floorplan, twins=True)
    figure = sized / (core_area - macro_area)
    setting = float(settings["utilization"])
    report.item(abs(figure - target) <= UTILIZATION_TOLERANCE and setting == target,
                f"utilization at floorplan: {100 * figure:.1f}% of the core that macros leave free "
                f"(cells {placed.um2(sized):.0f} um2 with flops as their scan twins, setting {setting}, "
                f"target {100 * target:.0f}% within {100 * UTILIZATION_TOLERANCE:.0f} point); "
                f"{100 * sized / (core_area - kept_out):.1f}% of the core that macros and halos leave free")

    cells = cell_area(placed, twins=False)
    report.item(None, f"utilization after placement: {100 * cells / (core_area - macro_area):.1f}% "
                f"of the core that macros leave free, {100 * cells / (core_area - kept_out):.1f}% with halos "
                f"(cells {placed.um2(cells):.0f} um2 without taps); cells and macros "
                f"{100 * (cells + macro_area) / core_area:.1f}% of the core")


def check_keep_outs(report, placed, halo):
    missing = []
    for macro in placed.macros:
        ring = clip(grow(macro["box"], halo), placed.core)
        held = macro["halo"] is not None and all(side >= width for side, width in zip(macro["halo"], halo))
        blocked = any(contains(blockage, ring) for blockage in placed.blockages)
        if not held and not blocked:
            missing.append(f"{macro['name']}: halo {macro['halo'] or 'none'}, no blockage over it")
    report.item(not missing, f"keep-outs: {len(placed.macros) - len(missing)} of {len(placed.macros)} macros "
                f"carry a {placed.um(halo[0]):.2f} um halo or blockage", missing)

    intruders = [f"{master} at {box} inside {macro['name']}"
                 for master, kind, box in placed.cells
                 for macro in placed.macros if overlaps(box, grow(macro["box"], halo))]
    report.item(not intruders, f"keep-outs: {len(intruders)} standard cells overlap a macro or its "
                f"{placed.um(halo[0]):.2f} um halo", intruders)


def check_pins(report, placed):
    settings = placed.settings
    die = placed.die
    levels = [placed.layers[settings[name]][0] for name in ("min_layer", "max_layer")]
    sides = {"west": "HORIZONTAL", "east": "HORIZONTAL", "north": "VERTICAL", "south": "VERTICAL"}
    wanted = {}
    for side in sides:
        for port in placed.ports:
            if any(fnmatch.fnmatchcase(port, pattern) for pattern in settings[f"{side}_pins"].split()):
                wanted.setdefault(port, []).append(side)
    clock = settings["clock_port"]
    wanted[clock] = ["south"]

    found = {side: [] for side in sides}
    faults = {side: [] for side in sides}
    layers = {side: set() for side in sides}
    unassigned = [port for port in placed.ports if len(wanted.get(port, [])) != 1]
    for port, pins in placed.ports.items():
        if port in unassigned:
            continue
        side = wanted[port][0]
        found[side].append(port)
        if not pins:
            faults[side].append(f"{port} has no pin")
        for layer, box in pins:
            touches = {"west": box[0] == die[0], "south": box[1] == die[1],
                       "east": box[2] == die[2], "north": box[3] == die[3]}
            level, direction = placed.layers[layer]
            layers[side].add(layer)
            if not touches[side]:
                faults[side].append(f"{port} on {layer} at {box} is off the {side} edge")
            if not levels[0] <= level <= levels[1] or direction != sides[side]:
                faults[side].append(f"{port} on {layer}, {direction.lower()}, outside "
                                    f"{settings['min_layer']}..{settings['max_layer']} {sides[side].lower()}")
    report.item(not unassigned, f"pins: {len(placed.ports) - len(unassigned)} of {len(placed.ports)} "
                f"ports match exactly one side in the settings", [f"{p}: {wanted.get(p, 'none')}" for p in unassigned])
    for side in sides:
        report.item(bool(found[side]) and not faults[side], f"pins {side}: {len(found[side])} ports, "
                    f"{len(faults[side])} faults, layers {' '.join(sorted(layers[side])) or 'none'}", faults[side])

    offsets = [placed.um((box[0] + box[2]) / 2 - (die[0] + die[2]) / 2) for _, box in placed.ports.get(clock, [])]
    report.item(bool(offsets) and all(abs(offset) <= CLOCK_TOLERANCE for offset in offsets),
                f"pins clock: {clock} {', '.join(f'{offset:+.2f}' for offset in offsets) or 'missing'} um "
                f"from the middle of the south edge (within {CLOCK_TOLERANCE:.0f} um)")


def check_macros(report, placed):
    settings = placed.settings
    core = placed.core
    tolerance = 8 * placed.row_height
    row = sorted(placed.macros, key=lambda m: m["box"][0])

    def role(macro):
        if macro["master"] == settings["alias_master"]:
            return "alias"
        if macro["master"] == settings["bank_master"]:
            return "buffer" if fnmatch.fnmatchcase(macro["name"], settings["buffer_pattern"]) else "steering"
        return "other"

    gaps = [placed.um(core[3] - m["box"][3]) for m in row]
    apart = all(west["box"][2] <= east["box"][0] for west, east in zip(row, row[1:]))
    report.item(apart and all(0 <= gap <= placed.um(tolerance) for gap in gaps),
                f"macro row: {len(row)} macros, {'one row' if apart else 'overlapping in x'}, "
                f"{min(gaps):.2f} to {max(gaps):.2f} um below the north core edge "
                f"(within {placed.um(tolerance):.2f} um)")

    roles = [role(m) for m in row]
    report.item(sorted(roles[:3]) == ["alias", "steering", "steering"] and roles[3:] == ["buffer"] * 8,
                f"macro order west to east: {' '.join(roles)}")

    # pins on the west side at R0, so an MY macro faces the channel to its east
    channel = float(settings["macro_channel"]) * placed.unit - 1
    faults = []
    for index, macro in enumerate(row):
        west_gap = macro["box"][0] - row[index - 1]["box"][2] if index else None
        east_gap = row[index + 1]["box"][0] - macro["box"][2] if index + 1 < len(row) else None
        if macro["orient"] == "MY" and east_gap is not None and east_gap < channel:
            faults.append(f"{macro['name']} MY has {placed.um(east_gap):.2f} um east of it, no pin channel")
        elif macro["orient"] == "R0" and (west_gap is None or west_gap < channel or row[index - 1]["orient"] != "MY"):
            faults.append(f"{macro['name']} R0 faces no MY macro across a pin channel")
        elif macro["orient"] not in ("MY", "R0"):
            faults.append(f"{macro['name']} is {macro['orient']}, not MY or R0")
    report.item(not faults, f"macro orientation west to east: {' '.join(m['orient'] for m in row)}, "
                f"pairs MY then R0 across {settings['macro_channel']} um pin channels", faults)


def check_chains(report, target, placed):
    settings = placed.settings
    flops = [master for master, _, _ in placed.cells if master.startswith(("DFF", "SDF", "DHL", "DLL"))]
    plain = [master for master in flops if not master.startswith("SDFH")]
    report.item(bool(flops) and not plain, f"scan flops: {len(flops) - len(plain)} of {len(flops)} flops "
                f"and latches are SDFH", [f"not scanned: {master}" for master in sorted(set(plain))])

    chains = int(settings.get("scan_chains", 0))
    limit = int(settings.get("scan_max_length", 0))
    longest = math.ceil(len(flops) / chains) if chains else None
    inputs = len([port for port in placed.ports if port.startswith("scan_in")])
    outputs = len([port for port in placed.ports if port.startswith("scan_out")])
    report.item(chains == target["chains"] and 0 < limit <= target["max_length"] and longest is not None
                and longest <= limit and inputs == outputs == chains,
                f"scan chains: {len(flops)} flops over {chains} chains (setting, target {target['chains']}) "
                f"give at most {longest} flops a chain against {limit} (setting, target {target['max_length']}); "
                f"{inputs} scan inputs, {outputs} scan outputs")


def check_layers(report, target, placed):
    settings = placed.settings
    pair = (settings["min_layer"], settings["max_layer"])
    report.item(pair == target["layers"], f"routing layers in the settings: {pair[0]}..{pair[1]} "
                f"(target {target['layers'][0]}..{target['layers'][1]})")
    levels = tuple(placed.layers[name][0] for name in pair)
    names = {level: name for name, (level, _) in placed.layers.items()}
    limits = placed.routing_limits
    if not any(limits):
        report.item(True, "routing layers in the database: no limits set in the block")
    else:
        report.item(limits == levels, f"routing layers in the database: "
                    f"{names.get(limits[0], limits[0])}..{names.get(limits[1], limits[1])}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=sorted(TARGETS))
    parser.add_argument("--settings", help="settings file (default flow/settings/LEVEL.tcl)")
    parser.add_argument("--database", help="placed database (default build/LEVEL/7_detail_place.odb)")
    parser.add_argument("--floorplan", help="floorplan database (default build/LEVEL/2_floorplan.odb)")
    arguments = parser.parse_args()
    settings = arguments.settings or f"flow/settings/{arguments.level}.tcl"
    database = arguments.database or f"build/{arguments.level}/7_detail_place.odb"
    floorplan_database = arguments.floorplan or f"build/{arguments.level}/2_floorplan.odb"
    target = TARGETS[arguments.level]
    report = Report()

    try:
        if not pathlib.Path(settings).is_file():
            raise RuntimeError(f"{settings} does not exist")
        placed = read_listing(database, settings)
        floorplan = read_listing(floorplan_database)
        report.item(None, f"read {database} and {floorplan_database} with {settings}")

        # one floorplan under both databases
        same = placed.core == floorplan.core and \
            sorted((m["name"], m["orient"], m["box"]) for m in placed.macros) == \
            sorted((m["name"], m["orient"], m["box"]) for m in floorplan.macros)
        report.item(same, "floorplan: core and macros of the placed database match the floorplan's")

        halo = (round(float(placed.settings["macro_halo"]) * placed.unit),) * 4
        check_utilization(report, target["utilization"], floorplan, placed, halo)
        check_keep_outs(report, placed, halo)
        check_pins(report, placed)
        check_macros(report, placed)
        check_chains(report, target, placed)
        check_layers(report, target, placed)
    except (RuntimeError, KeyError, ValueError, IndexError, AttributeError) as error:
        report.item(False, f"could not read or parse: {type(error).__name__} {error}")

    print(f"check_targets: {arguments.level} {'FAIL' if report.failures else 'PASS'}, {report.failures} failures")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
