"""Placement of the top's own logic by channel.

Global placement sees straight-line distances, but at the top a net can
cross a partition only north-south on M7, so logic that the placer spreads
into a channel away from its pins costs a detour round the partitions.
Global placement therefore runs with blockages over the channels that the
floorplan (the plan's Floorplan section) gives no unit, and a unit's cells
that still land outside their channel (their fence) are then moved to the
nearest point of it for legalization to spread. The blockages go before
repair, so repair, tree and hold buffers may stand anywhere. (OpenROAD's own
region fences take a negative target density on this floorplan, GPL-0302,
and diverge, GPL-0304; a second global placement with the west channel
blocked for all but the input pipeline, tried to move the control registers
north, doubled the overflow of a trial global route, 433,029 against
233,194.)

A register belongs to a unit by its RTL name. A gate belongs to the unit of
every register that it feeds, through gates only; a gate that feeds
registers of several units is left free.
"""

import collections
import re

import odb

# register name pattern -> unit, first match wins
UNIT_RULES = [
    (r"^u_join_c(\d)\.", "join{}"),
    (r"^fh(\d)_", "join{}"),
    (r"^u_control_registers\.u_table_transfer\.g_column\[1\]", "column1"),
    (r"^sample_", "input"),
    (r"^(u_clock_control\.|core_phase|ctrl_phase)", "clocking"),
    (r"^(u_control_registers|axi_|cfg_|next_|symbol_|u_symbol_timing)", "control"),
]


def numbering_unit(name):
    """Unit of a register of a carrier's symbol numbering, or None.

    Synthesis names the cfg_symbol registers after the nets that they drive,
    seven bits for each partition, so the west partition's number stays with
    the numbering logic at the west end of the carrier's row channel and the
    east partition's goes to the east partition's configuration pins, with
    the second of its two delay registers.
    """
    match = re.match(r"^cfg_symbol\[(\d+)\]", name)
    if match:
        partition = int(match.group(1)) // 7
        return f"carrier{partition // 2}" + ("_east" if partition % 2 else "")
    match = re.match(r"^u_symbol_timing\.g_carrier\[(\d)\]\.east_delay_q\[(\d+)\]", name)
    if match:
        return f"carrier{match.group(1)}" + ("_east" if int(match.group(2)) >= 7 else "")
    match = re.match(r"^u_symbol_timing\.g_carrier\[(\d)\]\.", name)
    if match:
        return f"carrier{match.group(1)}"
    return None


def unit_of(name):
    name = name.replace("\\", "")
    unit = numbering_unit(name)
    if unit is not None:
        return unit
    for pattern, unit in UNIT_RULES:
        match = re.match(pattern, name)
        if match:
            return unit.format(*match.groups())
    return None


def pin_unit(pin, carrier):
    """Unit that drives a partition input pin."""
    if re.match(r"(in|pass_in)_", pin):
        return "input"
    if re.match(r"(cfg|tbl)_", pin):
        return "control"
    if re.fullmatch(r"(out|relay_out)_ready", pin) and carrier is not None:
        return f"join{carrier}"
    return None


def port_unit(port):
    """Unit that drives a top output port."""
    match = re.match(r"fh(\d)_", port)
    if match:
        return f"join{match.group(1)}"
    if port.startswith("axi_"):
        return "control"
    return None


def assign(block):
    """Instance and unit of each placeable instance that belongs to one, by instance id."""
    units = {}
    marks = collections.defaultdict(set)

    def walk(start, unit):
        stack = [start]
        seen = set()
        while stack:
            iterm = stack.pop()
            net = iterm.getNet()
            if net is None or net.getSigType() in ("POWER", "GROUND", "CLOCK"):
                continue
            for driver in net.getITerms():
                if not driver.isOutputSignal():
                    continue
                inst = driver.getInst()
                master = inst.getMaster()
                if master.isBlock() or master.isSequential() or inst.getId() in seen:
                    continue
                seen.add(inst.getId())
                marks[inst.getId()].add(unit)
                stack.extend(i for i in inst.getITerms() if i.isInputSignal())

    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not master.isSequential():
            continue
        unit = unit_of(inst.getName())
        if unit is None:
            continue
        units[inst.getId()] = (inst, unit)
        for iterm in inst.getITerms():
            if iterm.isInputSignal() and iterm.getMTerm().getSigType() != "CLOCK":
                walk(iterm, unit)
    # gates that feed the partitions' inputs and the top's outputs
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        match = re.fullmatch(r"u_part_c(\d)_p\d", inst.getName())
        for iterm in inst.getITerms():
            if not iterm.isInputSignal():
                continue
            unit = pin_unit(iterm.getMTerm().getName(), match.group(1) if match else None)
            if unit is not None:
                walk(iterm, unit)
    for bterm in block.getBTerms():
        net = bterm.getNet()
        if bterm.getIoType() != "OUTPUT" or net is None:
            continue
        unit = port_unit(bterm.getName())
        if unit is None:
            continue
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                inst = iterm.getInst()
                if not inst.getMaster().isSequential() and not inst.getMaster().isBlock():
                    marks[inst.getId()].add(unit)
                    for other in inst.getITerms():
                        if other.isInputSignal():
                            walk(other, unit)
    for inst in block.getInsts():
        if inst.getId() in units or inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"):
            continue
        found = marks.get(inst.getId())
        if found and len(found) == 1:
            units[inst.getId()] = (inst, next(iter(found)))
    return units


def boxes(block, settings):
    """Fence boxes of each unit in um, from the partitions' placement."""
    dbu = block.getDbUnitsPerMicron()
    xs, ys = set(), set()
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = inst.getBBox()
            xs |= {box.xMin() / dbu, box.xMax() / dbu}
            ys |= {box.yMin() / dbu, box.yMax() / dbu}
    xs, ys = sorted(xs), sorted(ys)
    if len(xs) != 4 or len(ys) != 8:
        raise SystemExit(f"fences: expected two columns of four partitions, found edges {xs} {ys}")
    die = block.getDieArea()
    die_x, die_y = die.xMax() / dbu, die.yMax() / dbu
    margin = settings["core_margin"]
    halo = settings["partition_halo"]
    spill = settings["join_spill_x"]
    core = (margin, margin, die_x - margin, die_y - margin)
    north = (ys[-1] + halo, core[3])
    south = (core[1], ys[0] - halo)
    result = {
        "input": [(core[0], core[1], xs[0] - halo, core[3])],
        "clocking": [(core[0], core[1], xs[0] + settings["corner_keep_x"], south[1])],
        # the north channel's west half, and the west ends of the row
        # channels in control_rows (row channel r lies above row r), beside
        # the pins of the rows that they serve (the west channel is the
        # input pipeline's)
        "control": [(core[0], north[0], xs[2], north[1])]
        + [(xs[0] + halo, ys[2 * row + 1] + halo, spill, ys[2 * row + 2] - halo) for row in settings["control_rows"]],
        "column1": [(xs[2], north[0], spill, north[1])],
    }
    # a carrier's numbering at the west end of the channel above its row,
    # between the input pipeline's registers of its two streams and the
    # west partition's configuration pins, and the east partition's number
    # at that partition's pins
    width = settings["numbering_x"]
    for carrier in range(4):
        above = (ys[2 * carrier + 1] + halo, ys[2 * carrier + 2] - halo) if carrier < 3 else north
        result[f"carrier{carrier}"] = [(xs[0] + halo, above[0], xs[0] + width, above[1])]
        result[f"carrier{carrier}_east"] = [(xs[2] + halo, above[0], xs[2] + width, above[1])]
    for carrier in range(4):
        bottom, top = ys[2 * carrier], ys[2 * carrier + 1]
        below = core[1] if carrier == 0 else (ys[2 * carrier - 1] + bottom) / 2
        above = core[3] if carrier == 3 else (top + ys[2 * carrier + 2]) / 2
        fence = [(xs[3] + halo, below, core[2], above)]
        # the east end of the channels above and below the row
        if carrier == 0:
            fence.append((spill, south[0], xs[3] + halo, south[1]))
        else:
            fence.append((spill, below, xs[3] + halo, bottom - halo))
        if carrier == 3:
            fence.append((spill, north[0], xs[3] + halo, north[1]))
        else:
            fence.append((spill, top + halo, xs[3] + halo, above))
        result[f"join{carrier}"] = fence
    return result


def keep_out(block, settings):
    """Channels that carry no unit of the top's logic, in um.

    The middle channel, the row channels outside control_rows west of
    join_spill_x and the south channel between the clocking corner and
    join_spill_x; the rest of the channels hold the units' fences.
    """
    dbu = block.getDbUnitsPerMicron()
    xs, ys = set(), set()
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = inst.getBBox()
            xs |= {box.xMin() / dbu, box.xMax() / dbu}
            ys |= {box.yMin() / dbu, box.yMax() / dbu}
    xs, ys = sorted(xs), sorted(ys)
    die = block.getDieArea()
    die_y = die.yMax() / dbu
    spill = settings["join_spill_x"]
    result = [(xs[1], 0.0, xs[2], die_y)]
    for row in range(3):
        if row not in settings["control_rows"]:
            result.append((xs[0], ys[2 * row + 1], spill, ys[2 * row + 2]))
    result.append((xs[0] + settings["corner_keep_x"], 0.0, spill, ys[0]))
    return result


def place(block, settings, tcl, command):
    """Global placement with blockages over the channels that carry no unit
    of the top's logic, then each unit's strays to the nearest point of its
    channel, for legalization to spread."""
    dbu = block.getDbUnitsPerMicron()
    guards = [odb.dbBlockage_create(block, round(x0 * dbu), round(y0 * dbu), round(x1 * dbu), round(y1 * dbu))
              for x0, y0, x1, y1 in keep_out(block, settings)]
    tcl(command)
    for blockage in guards:
        odb.dbBlockage_destroy(blockage)
    fences = boxes(block, settings)
    die = block.getDieArea()
    core_y = (settings["core_margin"], die.yMax() / dbu - settings["core_margin"])

    def height_of(inst):
        return inst.getMaster().getHeight() / dbu

    def pin_height(inst):
        """Mean height of the ports and partition pins that a cell's nets reach."""
        heights = []
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.getSigType() in ("POWER", "GROUND", "CLOCK") or net.getITermCount() > 32:
                continue
            heights += [bterm.getBBox().yCenter() / dbu for bterm in net.getBTerms()]
            heights += [other.getBBox().yCenter() / dbu for other in net.getITerms()
                        if other.getInst().getMaster().isBlock()]
        return sum(heights) / len(heights) if heights else None

    counts = collections.Counter()
    strays = collections.Counter()
    for inst, unit in assign(block).values():
        width = inst.getMaster().getWidth() / dbu
        height = inst.getMaster().getHeight() / dbu
        x, y = (v / dbu for v in inst.getLocation())
        spots = []
        for x0, y0, x1, y1 in fences[unit]:
            sx = min(max(x, x0), max(x0, x1 - width))
            sy = min(max(y, y0), max(y0, y1 - height))
            spots.append((abs(sx - x) + abs(sy - y), sx, sy))
        distance, sx, sy = min(spots)
        if distance > 0.01 and unit == "input":
            # the pipeline's strays go to the height of their pins
            height = pin_height(inst)
            if height is not None:
                sy = min(max(height, core_y[0]), core_y[1] - height_of(inst))
        counts[unit] += 1
        if distance > 0.01:
            strays[unit] += 1
            inst.setLocation(round(sx * dbu), round(sy * dbu))
    for unit in sorted(counts):
        print(f"placement: {unit} {counts[unit]} cells, {strays[unit]} moved into its channel")
