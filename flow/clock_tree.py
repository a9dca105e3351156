import math
import os
import sys

import odb
import openroad

tech = openroad.Tech()
design = openroad.Design(tech)


def tcl(script):
    # evalTclString returns an error's text instead of raising it
    result = design.evalTclString("list [catch {%s} message] $message" % script)
    status, _, message = result.partition(" ")
    if status != "0":
        raise SystemExit(f"clock tree: Tcl error in {script.strip()[:60]!r}: {message}")
    return design.evalTclString("set message")


tcl("source flow/common.tcl")
tcl("load_stage 7_detail_place")
block = design.getBlock()
db = block.getDataBase()
micron = block.getDbUnitsPerMicron()
core = block.getCoreArea()
clock_net = block.findBTerm(tcl("set clock_port")).getNet()


def centre(iterms):
    points = []
    for iterm in iterms:
        if iterm.getInst().getMaster().isBlock():
            points.append(tuple(iterm.getAvgXY()[1:]))
            continue
        box = iterm.getInst().getBBox()
        points.append(((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2))
    return (sum(p[0] for p in points) // len(points), sum(p[1] for p in points) // len(points))


def bisect(pins, size):
    """Groups of at most size pins, each compact: the larger extent is cut in
    proportion to the number of groups on each side."""
    if len(pins) <= size:
        return [pins]
    points = [centre([pin]) for pin in pins]
    width = max(p[0] for p in points) - min(p[0] for p in points)
    height = max(p[1] for p in points) - min(p[1] for p in points)
    axis = 0 if width >= height else 1
    ordered = [pin for _, pin in sorted(zip(points, pins), key=lambda entry: (entry[0][axis], entry[0][1 - axis]))]
    groups = math.ceil(len(pins) / size)
    cut = round(len(pins) * math.ceil(groups / 2) / groups)
    return bisect(ordered[:cut], size) + bisect(ordered[cut:], size)


count = 0


def driver(master, inputs_net, place, prefix, output_name=None):
    """A buffer or copied gate at place, its input on inputs_net, and its
    output on a new clock net, which is returned."""
    global count
    count += 1
    inst = odb.dbInst.create(block, db.findMaster(master), f"{prefix}_{count}")
    net = odb.dbNet.create(block, output_name or f"clknet_{prefix}_{count}")
    net.setSigType("CLOCK")
    inst.findITerm("A").connect(inputs_net)
    inst.findITerm("Y").connect(net)
    inst.setLocation(place[0] - inst.getMaster().getWidth() // 2, place[1])
    inst.setPlacementStatus("PLACED")
    return inst, net


# clock gates in the buffers' threshold voltage
# Synthesis gives them RVT, which slows down from the fast to the slow corner
# far more than the SLVT buffers do.
gates = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("ICG")]
gate_master = db.findMaster(tcl("set clock_gate_master"))
for gate in gates:
    gate.swapMaster(gate_master)

# each clock gate split by location
# With one gate for each enable, 77% of the registers hung on sub-trees of
# their own below 39 gates near the root, which took the insertion delay to
# about 280 ps. A copy of the gate for every group of registers puts each gate
# at the leaf level, where it takes the place of a leaf buffer.
group = int(tcl("set clock_group"))
leaves = []
for gate in gates:
    output = gate.findITerm("GCLK").getNet()
    groups = bisect([iterm for iterm in output.getITerms() if iterm.isInputSignal()], group)
    for index, members in enumerate(groups[1:], 1):
        copy = odb.dbInst.create(block, gate_master, f"{gate.getName()}_split{index}")
        for iterm in gate.getITerms():
            if iterm.getNet() is not None and iterm.getMTerm().getName() != "GCLK":
                copy.findITerm(iterm.getMTerm().getName()).connect(iterm.getNet())
        net = odb.dbNet.create(block, f"{output.getName()}_split{index}")
        net.setSigType("CLOCK")
        copy.findITerm("GCLK").connect(net)
        for pin in members:
            pin.disconnect()
            pin.connect(net)
        place = centre(members)
        copy.setLocation(place[0] - copy.getMaster().getWidth() // 2, place[1])
        copy.setPlacementStatus("PLACED")
        leaves.append(copy.findITerm("CLK"))
    place = centre(groups[0])
    gate.setLocation(place[0] - gate.getMaster().getWidth() // 2, place[1])
    leaves.append(gate.findITerm("CLK"))
print(f"clock tree: {len(gates)} clock gates split into {len(leaves)}, at most {group} registers each")

# a leaf buffer for every group of free registers, and one for each SRAM
leaf_master = tcl("set clock_leaf_master")
free = [iterm for iterm in clock_net.getITerms()
        if iterm.isInputSignal() and not iterm.getInst().getMaster().isBlock()
        and not iterm.getInst().getMaster().getName().startswith("ICG")]
macros = [iterm for iterm in clock_net.getITerms() if iterm.isInputSignal() and iterm.getInst().getMaster().isBlock()]
for members in bisect(free, group) + [[pin] for pin in macros]:
    for pin in members:
        pin.disconnect()
    inst, net = driver(leaf_master, clock_net, centre(members), "clkleaf")
    for pin in members:
        pin.connect(net)
    leaves.append(inst.findITerm("A"))
print(f"clock tree: {len(free)} free registers and {len(macros)} SRAMs on {len(leaves) - len(gates)} "
      "leaf buffers")

# H-tree over the leaf level
# Every branch point halves its span east-west at the height of the leaves'
# centre, so that each path from the root has the same length of wire and
# the same number of buffers. The taps of the last level each take the leaves
# of their own slice of the core.
tree_master = tcl("set clock_tree_master")
levels = int(tcl("set clock_tree_levels"))
y_centre = centre(leaves)[1]
root, root_net = driver(tree_master, clock_net, ((core.xMin() + core.xMax()) // 2, y_centre), "clktree")
spans = [(core.xMin(), core.xMax(), root_net)]
for level in range(1, levels + 1):
    next_spans = []
    for left, right, net in spans:
        middle = (left + right) // 2
        for low, high in ((left, middle), (middle, right)):
            if level == levels:
                # the last halving only cuts the slices, whose taps follow
                next_spans.append((low, high, net))
                continue
            inst, child = driver(tree_master, net, ((low + high) // 2, y_centre), "clktree")
            next_spans.append((low, high, child))
    spans = next_spans
# The feedthrough registers crowd both ends of the core, so a slice there
# holds up to 94 leaves against 6 to 20 elsewhere. Each slice's leaves are
# split into groups of at most clock_tap_leaves, each on a tap of its own,
# all driven from the slice's branch point.
tap_leaves = int(tcl("set clock_tap_leaves"))
by_span = {index: [] for index in range(len(spans))}
for leaf in leaves:
    leaf.disconnect()
    x = centre([leaf])[0]
    for index, (left, right, net) in enumerate(spans):
        if left <= x <= right:
            by_span[index].append(leaf)
            break
    else:
        raise SystemExit(f"clock tree: leaf {leaf.getInst().getName()} at x {x / micron:.1f} lies outside the core")
taps = 0
for index, members in by_span.items():
    left, right, net = spans[index]
    for members_group in bisect(members, tap_leaves) if members else []:
        inst, tap_net = driver(tree_master, net, centre(members_group), "clktap")
        for leaf in members_group:
            leaf.connect(tap_net)
        taps += 1
print(f"clock tree: H-tree of {levels} levels, {taps} taps over {len(leaves)} leaves")

# the clock port now drives the root alone
for iterm in clock_net.getITerms():
    if iterm.getInst() != root:
        raise SystemExit(f"clock tree: {iterm.getInst().getName()} is still on the clock port's net")

tcl("""
global_connect
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement
""")

# leaf drivers sized to one arrival
# A gate or leaf buffer whose registers arrive late goes up a size, an early
# one down a size, until the leaves' arrivals meet within the window.
timing = openroad.Timing(design)
sizes = {
    "ICG": [f"ICGx{n}_ASAP7_75t_SL" for n in (1, 2, 3, 4, 5)],
    "BUF": [f"BUFx{n}_ASAP7_75t_SL" for n in ("2", "3", "4", "5", "6f", "8", "10", "12", "16f", "24")],
}
window = float(tcl("set clock_leaf_window"))
for round_number in range(6):
    tcl("estimate_parasitics -placement")
    arrivals = {}
    for leaf in leaves:
        output = leaf.getInst().findITerm("GCLK") or leaf.getInst().findITerm("Y")
        sinks = [iterm for iterm in output.getNet().getITerms() if iterm.isInputSignal()]
        arrivals[leaf] = sum(timing.getPinArrival(iterm, openroad.Timing.Rise) for iterm in sinks) / len(sinks) * 1e12
    ordered = sorted(arrivals.values())
    median = ordered[len(ordered) // 2]
    changed = 0
    for leaf, value in arrivals.items():
        inst = leaf.getInst()
        family = sizes[inst.getMaster().getName()[:3]]
        position = family.index(inst.getMaster().getName())
        if value > median + window and position + 1 < len(family):
            inst.swapMaster(db.findMaster(family[position + 1]))
            changed += 1
        elif value < median - window and position > 0:
            inst.swapMaster(db.findMaster(family[position - 1]))
            changed += 1
    print(f"clock tree: sizing round {round_number}, leaves from {ordered[0]:.1f} to {ordered[-1]:.1f} ps, "
          f"median {median:.1f} ps, {changed} resized")
    if not changed:
        break

tcl("""
estimate_parasitics -placement
repair_clock_nets

# legal rows again around the new cells
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_clock_skew > $reports/8_clock_tree.skew.txt
report_clock_min_period > $reports/8_clock_tree.period.txt
finish_stage 8_clock_tree
""")
