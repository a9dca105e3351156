import collections
import fnmatch
import re

import odb
import openroad

tech = openroad.Tech()
design = openroad.Design(tech)
tcl = design.evalTclString
tcl("source flow/top/common.tcl")


def setting(name):
    return tcl(f"set ::{name}")


def number(name):
    return float(setting(name))


def patterns(name):
    return setting(name).split()


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


# netlist
tcl("read_db $out/1_synth.odb")
tcl("read_timing")
tcl("setup_tools")

block = design.getBlock()
unit = block.getDbUnitsPerMicron()


def microns(value):
    return value / unit


def units(value):
    return round(value * unit)


# partitions by master, their row and column from the name
partition_master = setting("partition")
partitions = {}
for inst in block.getInsts():
    if inst.getMaster().getName() != partition_master:
        continue
    match = re.fullmatch(r"u_part_c(\d)_p(\d)", inst.getName())
    if not match:
        raise SystemExit(f"floorplan: partition {inst.getName()} has no carrier and polarization in its name")
    partitions[(int(match.group(1)), int(match.group(2)))] = inst
expected = {(carrier, polarization) for carrier in range(4) for polarization in range(2)}
if set(partitions) != expected:
    raise SystemExit(f"floorplan: expected partitions {sorted(expected)}, found {sorted(partitions)}")
master = partitions[(0, 0)].getMaster()
partition_width = microns(master.getWidth())
partition_height = microns(master.getHeight())

# channels
# Partition corners sit on 0.432 um in x (sites and M5 tracks) and on 2.16 um
# in y (rows and M4 tracks), so the partitions' pins land on the top's tracks.
# The north channel lies above every partition and needs whole rows only.
channels = {name: number(f"{name}_channel") for name in ("west", "middle", "east", "south", "row", "north")}
for name, width in channels.items():
    step = 0.432 if name in ("west", "middle", "east") else 0.27 if name == "north" else 2.16
    if width > number("max_channel") or abs(width / step - round(width / step)) > 1e-6:
        raise SystemExit(f"floorplan: the {name} channel of {width} um is over {setting('max_channel')} um "
                         f"or off the {step} um grid")
die_width = channels["west"] + 2 * partition_width + channels["middle"] + channels["east"]
die_height = channels["south"] + 4 * partition_height + 3 * channels["row"] + channels["north"]
print(f"floorplan: partitions {partition_width:.3f} x {partition_height:.3f} um, "
      f"die {die_width:.3f} x {die_height:.3f} um, aspect ratio {die_width / die_height:.2f}")
print("floorplan: channels " + ", ".join(f"{name} {width:.2f} um" for name, width in channels.items()))
margin = number("core_margin")
tcl(f"initialize_floorplan -site asap7sc7p5t -die_area {{0 0 {die_width:.3f} {die_height:.3f}}} "
    f"-core_area {{{margin:.3f} {margin:.3f} {die_width - margin:.3f} {die_height - margin:.3f}}}")
tcl("source $kit/openRoad/make_tracks.tcl")
tcl("set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer")

# two columns of four rows, carrier c in row c from the south, no mirroring
for (carrier, polarization), inst in sorted(partitions.items()):
    left = channels["west"] + polarization * (partition_width + channels["middle"])
    bottom = channels["south"] + carrier * (partition_height + channels["row"])
    inst.setOrient("R0")
    inst.setLocation(units(left), units(bottom))
    inst.setPlacementStatus("FIRM")
    print(f"partition {inst.getName()} R0 at {left:.3f} {bottom:.3f}")
tcl("check_macros")


# pins
tcl("suppress_message PPL 70")
ports = {bterm.getName(): bterm for bterm in block.getBTerms()}
placed = {}


def chosen(pattern_list):
    return sorted((n for n in ports if any(fnmatch.fnmatchcase(n, p) for p in pattern_list)), key=natural_key)


def place(name, layer, x, y):
    size = "0.2 0.024" if layer == "M4" else "0.024 0.2"
    tcl(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x:.3f} {y:.3f}}} "
        f"-pin_size {{{size}}} -force_to_die_boundary")
    placed[name] = (layer, round(x, 3), round(y, 3))


def pin_centre(inst, pin):
    iterm = inst.findITerm(pin)
    if iterm is None:
        raise SystemExit(f"floorplan: {inst.getName()} has no pin {pin}")
    box = iterm.getBBox()
    return microns(box.xCenter()), microns(box.yCenter())


# Samples enter at the height of the partition pin that their port register
# drives: stream 2c into in_* of u_part_c{c}_p0 and stream 2c + 1 into its
# pass_in_*, so each bit runs straight east on M4.
rx = chosen(patterns("rx_pins"))
for name in rx:
    stream, field = re.fullmatch(r"rx(\d)_(.*)", name).groups()
    carrier, polarization = divmod(int(stream), 2)
    target = ("in_" if polarization == 0 else "pass_in_") + field
    place(name, "M4", 0.0, pin_centre(partitions[(carrier, 0)], target)[1])

# The fronthaul pins of carrier c keep the order of the east partition's
# pins that feed its join (bits 127..0 and the sideband from relay_out_*,
# bits 255..128 from out_*), spread over the carrier's whole stretch of the
# east edge, from the middle of the channel below its row to the middle of
# the channel above, on M4 tracks. At the heights of those pins the join's
# inputs and outputs shared one band of the east channel, and the global
# route stepped into the partition's edge there.
fh = chosen(patterns("fh_pins"))
fh_order = collections.defaultdict(list)
for name in fh:
    carrier, field = re.fullmatch(r"fh(\d)_(.*)", name).groups()
    data = re.fullmatch(r"data\[(\d+)\]", field)
    if data and int(data.group(1)) >= 128:
        target = f"out_data[{int(data.group(1)) - 128}]"
    else:
        target = "relay_out_" + field
    fh_order[int(carrier)].append((pin_centre(partitions[(int(carrier), 1)], target)[1], name))
north_row = max(carrier for carrier, _ in partitions)
for carrier, order in fh_order.items():
    bottom = channels["south"] + carrier * (partition_height + channels["row"])
    low = bottom - channels["row"] / 2 if carrier > 0 else margin + 1.0
    high = bottom + partition_height + (channels["row"] / 2 if carrier < north_row else channels["north"] - margin - 1.0)
    step = (high - low) / len(order)
    for index, (_, name) in enumerate(sorted(order)):
        y = low + (index + 0.5) * step
        place(name, "M4", die_width, 0.012 + round((y - 0.012) / 0.048) * 0.048)

# AXI4-Lite and the control phase along the north channel's west half,
# then the symbol strobe
north = chosen(patterns("north_west_pins")) + chosen(patterns("north_pins"))
north_pitch = 0.480
x = channels["west"] + 0.012
for name in north:
    place(name, "M5", x, die_height)
    x += north_pitch
if x > die_width / 2:
    raise SystemExit(f"floorplan: the north pins reach {x:.1f} um, past the west half")

# clock at the southwest corner, then reset and test mode
x = 0.972
for name in [setting("clock_port")] + chosen(patterns("south_corner_pins")):
    place(name, "M5", x, 0.0)
    x += 0.960

# A partition's scan pair leaves the die below its own pins, each row a few
# tracks apart, and the rows above reach it on M7 over the partitions. The
# north row's pairs leave the north edge above its pins instead, clear of
# the pins already there: from the south edge a scan input crossed three
# partitions to the north row, 250 um in 179 ps, and missed its 472 ps
# budget by 51 ps at the global route.
north_taken = [spot[1] for spot in placed.values() if spot[2] == round(die_height, 3)]
partition_scan = set()
for (carrier, polarization), inst in sorted(partitions.items()):
    offset = carrier * 0.192
    for iterm in inst.getITerms():
        mterm = iterm.getMTerm().getName()
        match = re.fullmatch(r"(scan_in|scan_out)\[(\d+)\]", mterm)
        if not match:
            continue
        net = iterm.getNet()
        terms = [b.getName() for b in net.getBTerms()] if net else []
        if len(terms) != 1:
            raise SystemExit(f"floorplan: {inst.getName()}/{mterm} reaches no single top scan port")
        x = pin_centre(inst, mterm)[0] + offset
        if carrier == north_row:
            while any(abs(x - other) < 0.480 for other in north_taken):
                x += 0.240
            place(terms[0], "M5", x, die_height)
            north_taken.append(round(x, 3))
        else:
            place(terms[0], "M5", x, 0.0)
        partition_scan.add(terms[0])

# The top's own chains are cut into strips from west to east once the flops
# are placed, and the stitcher then moves each chain's pair below its two
# ends (flow/top/chains.py). Until then the pairs stand in chain order along
# the south edge, clear of the partitions' scan pins.
own_scan = [n for n in chosen(["scan_in*", "scan_out*"]) if n not in partition_scan]
own_in = [n for n in own_scan if n.startswith("scan_in")]
own_out = [n for n in own_scan if n.startswith("scan_out")]
south = [spot[1] for spot in placed.values() if spot[2] == 0.0]
step = (die_width - 2 * channels["west"]) / len(own_in)
for index, (name_in, name_out) in enumerate(zip(own_in, own_out)):
    x = channels["west"] + (index + 0.5) * step
    while any(abs(x - other) < 0.480 or abs(x + 0.480 - other) < 0.480 for other in south):
        x += 0.240
    place(name_in, "M5", x, 0.0)
    place(name_out, "M5", x + 0.480, 0.0)
    south += [x, x + 0.480]

left_over = [name for name in ports if name not in placed]
if left_over:
    raise SystemExit(f"floorplan: no edge for ports {left_over}")
spots = {}
for name, spot in placed.items():
    if spot in spots:
        raise SystemExit(f"floorplan: ports {spots[spot]} and {name} share {spot}")
    spots[spot] = name

# Soft blockages keep the top's logic out of the row channels outside
# control_rows and the south channel east of the clocking corner, so that it
# stays beside its interface. East of join_spill_x those channels, and the
# north channel's east half, are left to the joins and the east column's
# table registers, and the west ends of the row channels in control_rows to
# the control registers, which global placement fences there
# (flow/top/fences.py).
corner_width = channels["west"] + number("corner_keep_x")
spill = number("join_spill_x")
control_rows = [int(row) for row in patterns("control_rows")]
keep_out = []
for row in range(3):
    if row in control_rows:
        continue
    bottom = channels["south"] + (row + 1) * partition_height + row * channels["row"]
    keep_out.append((channels["west"], bottom, spill, bottom + channels["row"]))
keep_out.append((corner_width, 0.0, spill, channels["south"]))
for x0, y0, x1, y1 in keep_out:
    blockage = odb.dbBlockage_create(block, units(x0), units(y0), units(x1), units(y1))
    blockage.setSoft()
    print(f"soft blockage {x0:.2f} {y0:.2f} {x1:.2f} {y1:.2f}")

# taps
tcl("tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L "
    "-halo_width_x $partition_halo -halo_width_y $partition_halo")

# checks and timing
tcl("connect_supplies")
tcl("check_macros")
tcl("read_constraints func")
tcl("finish_stage 2_floorplan")
