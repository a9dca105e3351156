import fnmatch
import math
import re

import openroad

tech = openroad.Tech()
design = openroad.Design(tech)

import odb


def tcl(command):
    # evalTclString returns an error's text instead of raising it
    result = design.evalTclString(f"list [catch {{{command}}} message] $message")
    status, _, message = result.partition(" ")
    if status != "0":
        raise SystemExit(f"floorplan: Tcl error in {command!r}: {message}")
    return design.evalTclString("set message")


tcl("source flow/common.tcl")


def setting(name):
    return tcl(f"set ::{name}")


def number(name):
    return float(setting(name))


def patterns(name):
    return setting(name).split()


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def snap_up(value, step):
    return math.ceil(value / step - 1e-9) * step


def snap_down(value, step):
    return math.floor(value / step + 1e-9) * step


# netlist
tcl("read_db $out/1_synth.odb")
tcl("read_timing")
tcl("setup_tools")

block = design.getBlock()
unit = block.getDbUnitsPerMicron()
row_height = 0.27
site_width = 0.054

# cell area as scanned: each DFFHQN counted as its SDFH twin
masters = {master.getName(): master for lib in design.getDb().getLibs() for master in lib.getMasters()}
cell_area = 0.0
macros = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        macros.append(inst)
        continue
    name = master.getName().replace("DFFHQNx", "SDFHx")
    twin = masters.get(name, master)
    cell_area += twin.getWidth() * twin.getHeight() / unit / unit
macro_area = sum(m.getMaster().getWidth() * m.getMaster().getHeight() for m in macros) / unit / unit

# core from utilization and aspect ratio
core_area = macro_area + cell_area / number("utilization")
# The height takes whole groups of eight rows, so it is fixed first and the
# width, on a fine grid, absorbs the rounding.
core_height = round(math.sqrt(core_area / number("aspect_ratio")) / (8 * row_height)) * 8 * row_height
core_width = snap_up(core_area / core_height, 0.432)
margin = number("core_margin")
die_width = core_width + 2 * margin
die_height = core_height + 2 * margin
print(f"floorplan: cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, "
      f"core {core_width:.2f} x {core_height:.2f} um, die {die_width:.2f} x {die_height:.2f} um")
tcl(f"initialize_floorplan -site asap7sc7p5t -die_area {{0 0 {die_width:.3f} {die_height:.3f}}} "
    f"-core_area {{{margin:.3f} {margin:.3f} {margin + core_width:.3f} {margin + core_height:.3f}}}")
tcl("source $kit/openRoad/make_tracks.tcl")
tcl("set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer")

# macros by master and name
alias_master = setting("alias_master")
bank_master = setting("bank_master")
buffer_pattern = setting("buffer_pattern")
alias = sorted((m for m in macros if m.getMaster().getName() == alias_master), key=lambda m: natural_key(m.getName()))
banks = [m for m in macros if m.getMaster().getName() == bank_master]
buffers = sorted((m for m in banks if fnmatch.fnmatchcase(m.getName(), buffer_pattern)), key=lambda m: natural_key(m.getName()))
steering = sorted((m for m in banks if m not in buffers), key=lambda m: natural_key(m.getName()))
others = [m for m in macros if m not in alias + banks]
if len(steering) != 2 or len(alias) != 1 or len(buffers) != 8 or others:
    raise SystemExit(f"floorplan: expected 2 steering banks, 1 alias table and 8 buffer banks, found "
                     f"{[m.getName() for m in steering]}, {[m.getName() for m in alias]}, "
                     f"{[m.getName() for m in buffers]} and {[m.getName() for m in others]}")

# one north row, west to east; pins face the channel between MY and R0
channel = number("macro_channel")
row = [
    (steering[0], "MY", channel), (steering[1], "R0", 0.0),
    (alias[0], "MY", channel),
    (buffers[0], "MY", channel), (buffers[1], "R0", 0.0),
    (buffers[2], "MY", channel), (buffers[3], "R0", number("macro_read_gap")),
    (buffers[4], "MY", channel), (buffers[5], "R0", 0.0),
    (buffers[6], "MY", channel), (buffers[7], "R0", 0.0),
]
# on the site grid in x; M4 pins on track and rows aligned in y (2.16 um)
offsets = []
x = 0.0
for inst, orient, gap_after in row:
    offsets.append(snap_up(x, site_width))
    x = offsets[-1] + inst.getMaster().getWidth() / unit + gap_after
row_length = x
end_margin = (core_width - row_length) / 2
if end_margin < number("macro_end_margin"):
    raise SystemExit(f"floorplan: the macro row of {row_length:.1f} um leaves {end_margin:.1f} um at each end "
                     f"of a {core_width:.1f} um core")
start = snap_down(margin + end_margin, site_width)
core_top = margin + core_height
for (inst, orient, gap_after), offset in zip(row, offsets):
    left = start + offset
    bottom = snap_down(core_top - inst.getMaster().getHeight() / unit, 8 * row_height)
    inst.setOrient(orient)
    inst.setLocation(round(left * unit), round(bottom * unit))
    inst.setPlacementStatus("FIRM")
    print(f"macro {inst.getName()} {orient} at {left:.3f} {bottom:.3f}")
west_group_start = start
west_group_end = start + offsets[3]
halo = round(number("macro_halo") * unit)
for inst in macros:
    odb.dbBox_create(inst, halo, halo, halo, halo)


# pins
def ports(pattern_list):
    names = [b.getName() for b in block.getBTerms()]
    chosen = [n for n in names if any(fnmatch.fnmatchcase(n, p) for p in pattern_list)]
    return sorted(chosen, key=natural_key)


tcl("suppress_message PPL 70")


def place(name, layer, x, y, size):
    tcl(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x:.3f} {y:.3f}}} "
        f"-pin_size {{{size[0]} {size[1]}}} -force_to_die_boundary")


placed = set()
west = [ports(["in_*"]), ports(["relay_in_*"]), ports(["pass_in_*"])]
east = [ports(["pass_out_*"]), ports(["out_*"]), ports(["relay_out_*"])]
for edge_groups, edge_x in ((west, 0.0), (east, die_width)):
    # pairs line up across the top's channel: in_* with pass_out_*, relay_in_* with out_*
    pitch = 0.096
    y = snap_up(margin, 0.048) + 0.012
    for group in edge_groups:
        for name in group:
            place(name, "M4", edge_x, y, (0.2, 0.024))
            placed.add(name)
            y += pitch
        y += 4 * pitch
    if y > die_height:
        raise SystemExit(f"floorplan: {sum(map(len, edge_groups))} pins do not fit on an edge of {die_height:.1f} um")

# tables, configuration and status over the steering banks and the alias table
north = ports(patterns("north_pins"))
north_pitch = snap_down((west_group_end - west_group_start) / len(north), 0.048)
for index, name in enumerate(north):
    place(name, "M5", snap_down(west_group_start, 0.048) + 0.012 + index * north_pitch, die_height, (0.024, 0.2))
    placed.add(name)

# clock at the middle of the south edge; a scan pair in each 24th of it
middle = snap_down(die_width / 2, 0.048) + 0.012
place(setting("clock_port"), "M5", middle, 0.0, (0.024, 0.2))
placed.add(setting("clock_port"))
for index, name in enumerate(ports(["rst_n", "test_mode", "scan_en"])):
    place(name, "M5", middle + (index + 1) * 0.960, 0.0, (0.024, 0.2))
    placed.add(name)
scan_in = ports(["scan_in*"])
scan_out = ports(["scan_out*"])
for index, (name_in, name_out) in enumerate(zip(scan_in, scan_out)):
    centre = snap_down((index + 0.5) * die_width / len(scan_in), 0.048) + 0.012
    place(name_in, "M5", centre - 0.480, 0.0, (0.024, 0.2))
    place(name_out, "M5", centre + 0.480, 0.0, (0.024, 0.2))
    placed.update((name_in, name_out))

left_over = [b.getName() for b in block.getBTerms() if b.getName() not in placed]
if left_over:
    raise SystemExit(f"floorplan: no edge for ports {left_over}")

# taps
tcl("tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L "
    "-halo_width_x $macro_halo -halo_width_y $macro_halo")

# checks and timing
tcl("connect_supplies")
tcl("read_constraints func")
tcl("finish_stage 2_floorplan")
