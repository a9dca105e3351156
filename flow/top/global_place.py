import os
import sys

import openroad

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import chains
import fences
import join_enables
import table_chains

tech = openroad.Tech()
design = openroad.Design(tech)
tcl = design.evalTclString
tcl("source flow/top/common.tcl")
tcl("load_stage 4_scan")
block = design.getBlock()
unit = block.getDbUnitsPerMicron()

# timing-driven global placement with the channels that carry no unit
# blocked, then each unit's strays into its channel (flow/top/fences.py)
settings = {name: float(tcl(f"set ::{name}"))
            for name in ("core_margin", "partition_halo", "join_spill_x", "corner_keep_x", "numbering_x")}
settings["control_rows"] = [int(row) for row in tcl("set ::control_rows").split()]
fences.place(block, settings, tcl, "global_placement -timing_driven -density $place_density")

# clocking at the southwest corner
# The divider and its bypass mux are moved beside the clock port, so that
# the control clock starts where the core clock enters. Detailed placement
# legalizes them there. Fixing them before global placement instead crashes
# its timing-driven rebuffering.
# The gates between them, which synthesis names apart (the inverter after
# the divider's QN, the re-phase logic), follow: a cell whose every signal
# net is small and reaches a clocking cell joins them.
clocking = [inst for inst in block.getInsts() if inst.getName().startswith("u_clock_control.")]
if not clocking:
    raise SystemExit("no clocking cell to move to the southwest corner")
moved = set(inst.getName() for inst in clocking)
# the gates of the re-phase logic, which synthesis names apart, by their
# registers (flow/top/fences.py)
for inst, owner in fences.assign(block).values():
    if owner == "clocking" and inst.getName() not in moved and not inst.getMaster().isSequential():
        clocking.append(inst)
        moved.add(inst.getName())


def joins(inst):
    nets = 0
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or iterm.getSigType() in ("POWER", "GROUND") or net.getSigType() == "CLOCK":
            continue
        others = {other.getInst().getName() for other in net.getITerms()} - {inst.getName()}
        if net.getITermCount() > 8 or not others & moved:
            return False
        nets += 1
    return nets > 0


for _ in range(3):
    joined = [inst for inst in block.getInsts()
              if inst.getName() not in moved and not inst.getMaster().isBlock() and joins(inst)]
    if not joined:
        break
    clocking += joined
    moved |= {inst.getName() for inst in joined}

x = round(float(tcl("set clocking_x")) * unit)
y = round(float(tcl("set clocking_y")) * unit)
for inst in clocking:
    inst.setLocation(x, y)
    x += inst.getMaster().getWidth()
print(f"clocking: {len(clocking)} cells moved to the southwest corner")

# joins at their fronthaul pins, with planned enable trees
# (flow/top/join_enables.py)
masters = {master.getName(): master for lib in design.getDb().getLibs() for master in lib.getMasters()}
join_enables.plan(block, masters, fences.boxes(block, settings), fences.assign(block))

# table requests chained down each column (flow/top/table_chains.py)
table_chains.plan(block, masters, settings["partition_halo"])

# the top's own chains by location, after the partitions' scan ports, each
# with its ports below its ends (flow/top/chains.py); scan_keep_off_end
# names the flops that may not end a chain
chains.stitch(block, tcl, int(tcl("set scan_chains")), int(tcl("set scan_max_length")),
              tcl("set reports") + "/scan_chains.tsv", int(tcl("set scan_first_chain")),
              keep_off_end=tcl("set scan_keep_off_end").split())

tcl("estimate_parasitics -placement")
tcl("finish_stage 5_global_place")
