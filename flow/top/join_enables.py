"""Each join's output register at its fronthaul pins, and planned trees for
the load enables that its fh{c}_ready drives.

fh{c}_ready reaches the load enables of both input slices and of the output
register in the same cycle, about 860 registers behind six nets of 144 to
529 loads. Global placement left the gates that form the enables in a row
channel 65 um from the port, and the buffers of synthesis and of timing
driven placement made trees of up to 84 loads across 100 um. Here the
output register, with the gates that only it reads and its inverters to the
ports, is laid out in the join's stretch of the east channel in the order of
its pins, the gates between the port and the enables go beside the
port, and each enable gets a root buffer and one leaf buffer for every
LEAF_LOADS loads within LEAF_SPAN um. The nets that the two halves' valid
inputs and the slices' skid_valid_q reach get trees the same way. The input
slices stay where global placement put them, each with its own gates
brought to it: packed into the channel as well, their wires from the partition's pins overflowed the
channel (122 gcells in a trial global route). The nets of the trees are
marked dont_touch, so that no later repair puts hold buffers into them.
The port's own net stays open: the delay that the short paths from the port
need at the fast corner then goes once at the port, ahead of the trees,
where in a trial with the port's net held too, hold repair put about 1,300
buffers on the registers' own gates.
"""

import collections
import os
import re
import sys

import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
from scan_chains import driver, loads

# A leaf of 24 loads spread over the slices took 132 ps of wire.
LEAF_LOADS = 12
LEAF_SPAN = 25.0
ROOT_BUFFER = "BUFx16f_ASAP7_75t_SL"
BRANCH_BUFFER = "BUFx12f_ASAP7_75t_SL"
LEAF_BUFFER = "BUFx6f_ASAP7_75t_SL"
FAN_IN_DEPTH = 8

# A tree of one leaf hangs on its source net with no root. When the leaf
# stands further than this from the gate that drives the net, a drive buffer
# goes beside the gate: on the top with the joins' run counts, an AOI211x1
# (the kit's only AOI211 size) drove a lone leaf and three gates, 27.9 fF,
# at 420 ps of slew in 178 ps.
DRIVE_GAP = 20.0

# Leaves further apart than this from every leaf of the root's own cluster
# hang on a branch buffer of their own. The ready's root drove 15 leaves,
# three of them in the row channel 130 um away (165 ps to the farthest).
BRANCH_GAP = 30.0

# Once each root stands beside its driver, the loads that lie further than
# ROOT_REACH from it hang on branch buffers, one for every LEAF_LOADS of
# them within FAR_SPAN, so that the root's long wires each carry one pin.
# The leaves of a tree in the east channel and the east end of a row
# channel lie within BRANCH_GAP of one another, so they form one cluster and
# got no branch: the root of join2_enable_835 beside the fh2_ready logic
# drove 27 leaves up to 90 um away, 85.2 fF, and the farthest took 207.3 ps
# at the global route of the first run with fitted wires.
ROOT_REACH = 25.0
FAR_SPAN = 40.0

# buffers of the trees: leaves, branches, roots
trees_made = {"leaf": [], "branch": [], "root": []}

# leaves of the trees of one leaf
lone_leaves = []


def is_buffer(inst):
    return inst.getMaster().getName().startswith("BUF")


def combinational(inst):
    master = inst.getMaster()
    return not master.isSequential() and not master.isBlock()


def cone(net):
    """Gates and registers that a net reaches through gates, and the nets between."""
    gates, registers, nets = set(), set(), []
    stack, seen = [net], set()
    while stack:
        net = stack.pop()
        if net.getId() in seen:
            continue
        seen.add(net.getId())
        nets.append(net)
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if inst.getMaster().isSequential():
                registers.add(inst)
            elif combinational(inst) and inst not in gates:
                gates.add(inst)
                stack.extend(o.getNet() for o in inst.getITerms() if o.isOutputSignal() and o.getNet())
    return gates, registers, nets


def collapse(block, gates):
    """Buffers inside the cone removed, their loads joined to their input net."""
    removed = 0
    for inst in sorted((g for g in gates if is_buffer(g)), key=lambda g: g.getName()):
        source = inst.findITerm("A").getNet()
        sink = inst.findITerm("Y").getNet()
        if source is None or sink is None or sink.getBTerms() or sink.isDoNotTouch() or source.isDoNotTouch():
            continue
        for iterm in list(sink.getITerms()):
            if iterm.getInst() != inst:
                iterm.disconnect()
                iterm.connect(source)
        odb.dbInst.destroy(inst)
        odb.dbNet.destroy(sink)
        removed += 1
    return removed


def private_gates(register):
    """Gates whose output only this register's data input reads, through one another."""
    found = []
    stack = [register.findITerm("D")]
    while stack:
        net = stack.pop().getNet()
        if net is None or net.getBTerms() or len(loads(net)) != 1:
            continue
        source = driver(net)
        if source is None or not combinational(source.getInst()) or source.getInst() in found:
            continue
        found.append(source.getInst())
        stack.extend(i for i in source.getInst().getITerms() if i.isInputSignal())
    return found


def output_gates(register):
    """Inverters and buffers that this register drives, two deep, each
    with at most two loads or a port."""
    found = []
    nets = [register.findITerm("QN").getNet()]
    for _ in range(2):
        following = []
        for net in nets:
            if net is None:
                continue
            for iterm in net.getITerms():
                inst = iterm.getInst()
                if not iterm.isInputSignal() or not re.match(r"(INV|BUF)x", inst.getMaster().getName()):
                    continue
                output = inst.findITerm("Y").getNet()
                if output is not None and (output.getBTerms() or len(loads(output)) <= 2):
                    found.append(inst)
                    following.append(output)
        nets = following
    return found


def pin_height(register, gates):
    """Mean height of the ports and partition pins next to a register: those
    that its inverters reach, and those that its own gates read."""
    heights = []
    nets = [register.findITerm("D").getNet()] + [iterm.getNet() for gate in gates for iterm in gate.getITerms()]
    for net in nets:
        if net is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        heights += [(b.getBBox().yMin() + b.getBBox().yMax()) / 2 for b in net.getBTerms()]
        heights += [(i.getBBox().yMin() + i.getBBox().yMax()) / 2 for i in net.getITerms()
                    if i.getInst().getMaster().isBlock()]
    return sum(heights) / len(heights) if heights else None


def fan_in(gates, members):
    """Gates of the join that feed the given gates, through gates."""
    found = set()
    stack = list(gates)
    for _ in range(FAN_IN_DEPTH):
        following = []
        for gate in stack:
            for iterm in gate.getITerms():
                if not iterm.isInputSignal() or iterm.getNet() is None:
                    continue
                source = driver(iterm.getNet())
                if source is None:
                    continue
                inst = source.getInst()
                if combinational(inst) and inst.getId() in members and inst not in found:
                    found.add(inst)
                    following.append(inst)
        stack = following
    return found


def bisect(pins, groups):
    """pins cut into groups of near equal count, each cut at the longer side."""
    if groups <= 1:
        return [pins]
    points = [pin_point(pin) for pin in pins]
    xs, ys = [p[0] for p in points], [p[1] for p in points]
    axis = 0 if max(xs) - min(xs) > max(ys) - min(ys) else 1
    ordered = [pin for _, pin in sorted(zip(points, pins), key=lambda entry: (entry[0][axis], entry[0][1 - axis]))]
    half = groups // 2
    cut = round(len(ordered) * half / groups)
    return bisect(ordered[:cut], half) + bisect(ordered[cut:], groups - half)


def regions(points, gap):
    """Indices of points in clusters whose members lie within gap dbu
    (Manhattan) of another member."""
    owner = list(range(len(points)))

    def find(index):
        while owner[index] != index:
            owner[index] = owner[owner[index]]
            index = owner[index]
        return index

    for first in range(len(points)):
        for second in range(first + 1, len(points)):
            distance = abs(points[first][0] - points[second][0]) + abs(points[first][1] - points[second][1])
            if distance <= gap:
                owner[find(first)] = find(second)
    found = collections.defaultdict(list)
    for index in range(len(points)):
        found[find(index)].append(index)
    return sorted(found.values(), key=len, reverse=True)


def cluster(pins, span):
    """pins cut into groups of at most LEAF_LOADS within span dbu (half
    perimeter), halving the wider groups."""
    points = [pin_point(pin) for pin in pins]
    xs, ys = [p[0] for p in points], [p[1] for p in points]
    if len(pins) == 1 or (len(pins) <= LEAF_LOADS and max(xs) - min(xs) + max(ys) - min(ys) <= span):
        return [pins]
    found = []
    for group in bisect(pins, max(2, -(-len(pins) // LEAF_LOADS))):
        found += cluster(group, span)
    return found


def pin_point(iterm):
    x, y = iterm.getInst().getLocation()
    return (x, y)


def driver_point(iterm):
    """A driving pin's place: a partition's pin itself, a cell's origin."""
    if iterm.getInst().getMaster().isBlock():
        box = iterm.getBBox()
        return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)
    return pin_point(iterm)


def centroid(points):
    return (sum(p[0] for p in points) // len(points), sum(p[1] for p in points) // len(points))


def new_buffer(block, master, name, location, input_net):
    inst = odb.dbInst.create(block, master, name)
    net = odb.dbNet.create(block, name)
    inst.findITerm("A").connect(input_net)
    inst.findITerm("Y").connect(net)
    inst.setLocation(*location)
    inst.setPlacementStatus("PLACED")
    return inst, net


def rows_in(block, box):
    """(y, x0, x1) of each row inside box, in dbu."""
    found = []
    for row in block.getRows():
        bounds = row.getBBox()
        if bounds.yMin() < box[1] or bounds.yMax() > box[3]:
            continue
        x0, x1 = max(bounds.xMin(), box[0]), min(bounds.xMax(), box[2])
        if x1 > x0:
            found.append((bounds.yMin(), x0, x1))
    return sorted(found)


def lay_out(block, bundles, box, moving):
    """(height, cells) bundles in order over the box's rows, each row taking
    a share in proportion to the room that the cells already there leave.

    Bundles packed into the rows nearest their pins instead (at 85% of a
    row) overflowed 194 gcells along the partitions' east edge in a trial
    global route, so they spread over the whole stretch.
    """
    rows = rows_in(block, box)
    if not rows:
        raise SystemExit(f"joins: no rows inside {box}")
    taken = collections.Counter()
    height = block.getRows()[0].getSite().getHeight()
    row_of = {y: index for index, (y, _, _) in enumerate(rows)}
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or inst.getId() in moving:
            continue
        x, y = inst.getLocation()
        y -= (y - rows[0][0]) % height
        if y in row_of and box[0] <= x < box[2]:
            taken[row_of[y]] += inst.getMaster().getWidth()
    room = [max(0, x1 - x0 - taken[index]) for index, (_, x0, x1) in enumerate(rows)]
    widths = [sum(cell.getMaster().getWidth() for cell in cells) for _, cells in bundles]
    share = sum(widths) / max(1, sum(room))
    capacity = sum(x1 - x0 for _, x0, x1 in rows)

    index = 0
    goal = 0.0
    for row, (y, x0, x1) in enumerate(rows):
        goal += room[row] * share
        chosen = []
        used = 0
        while index < len(bundles) and (used < goal or row == len(rows) - 1):
            chosen.append(bundles[index][1])
            used += widths[index]
            index += 1
        goal -= used
        if not chosen:
            continue
        gap = max(0, (x1 - x0 - used) // (len(chosen) + 1))
        x = x0 + gap
        for cells in chosen:
            for cell in cells:
                cell.setLocation(min(x, x1 - cell.getMaster().getWidth()), y)
                x += cell.getMaster().getWidth()
            x += gap
    return (sum(widths) + sum(taken.values())) / capacity


def build_trees(block, nets, per_bit, masters, prefix):
    """A root buffer and a leaf for every LEAF_LOADS registers' gates nearby on
    each net, far clusters of leaves behind a branch buffer, the nets of
    each tree marked dont_touch."""
    root_master, branch_master, leaf_master = masters
    unit = block.getDbUnitsPerMicron()
    trees = 0
    leaves = 0
    branches = 0
    for number, net in enumerate(sorted(nets, key=lambda n: n.getName())):
        if net.isDoNotTouch():
            continue
        sinks = [iterm for iterm in net.getITerms() if iterm.isInputSignal() and iterm.getInst().getId() in per_bit]
        rest = [iterm for iterm in net.getITerms() if iterm.isInputSignal() and iterm.getInst().getId() not in per_bit]
        if len(sinks) <= LEAF_LOADS and (len(sinks) < 3 or not rest):
            continue
        groups = cluster(sinks, round(LEAF_SPAN * unit))
        spots = [centroid([pin_point(pin) for pin in group]) for group in groups]
        name = f"{prefix}_{number}"
        source = net
        # A register's own net stays open for the scan chains' stitching.
        origin = driver(net)
        tree = [] if origin is not None and origin.getInst().getMaster().isSequential() else [net]
        parents = [net] * len(groups)
        if len(groups) > 1:
            root, source = new_buffer(block, root_master, f"{name}_root", centroid(spots), net)
            trees_made["root"].append(root)
            tree.append(source)
            parents = [source] * len(groups)
            found = regions(spots, round(BRANCH_GAP * unit))
            for index, region in enumerate(found[1:]):
                if len(region) < 2:
                    continue
                branch, branch_net = new_buffer(block, branch_master, f"{name}_branch_{index}",
                                                centroid([spots[member] for member in region]), source)
                trees_made["branch"].append(branch)
                tree.append(branch_net)
                for member in region:
                    parents[member] = branch_net
                branches += 1
        for index, (group, spot, parent) in enumerate(zip(groups, spots, parents)):
            leaf, leaf_net = new_buffer(block, leaf_master, f"{name}_leaf_{index}", spot, parent)
            trees_made["leaf"].append(leaf)
            for iterm in group:
                iterm.disconnect()
                iterm.connect(leaf_net)
            tree.append(leaf_net)
        if len(groups) == 1:
            lone_leaves.append(leaf)
        for member in tree:
            member.setDoNotTouch(True)
        trees += 1
        leaves += len(groups)
    return trees, leaves, branches


def add_far_branches(block, master, roots, branches):
    """Branch buffers for each root's loads beyond ROOT_REACH um, in
    groups of at most LEAF_LOADS within FAR_SPAN um."""
    unit = block.getDbUnitsPerMicron()
    reach = round(ROOT_REACH * unit)
    added = 0
    for root in roots:
        output = root.findITerm("Y").getNet()
        x, y = root.getLocation()
        far = [iterm for iterm in output.getITerms() if iterm.isInputSignal()
               and iterm.getInst().getName() not in branches
               and abs(pin_point(iterm)[0] - x) + abs(pin_point(iterm)[1] - y) > reach]
        if not far:
            continue
        held = output.isDoNotTouch()
        output.setDoNotTouch(False)
        for index, group in enumerate(cluster(far, round(FAR_SPAN * unit))):
            branch, net = new_buffer(block, master, f"{root.getName()}_far_{index}",
                                     centroid([pin_point(iterm) for iterm in group]), output)
            for iterm in group:
                iterm.disconnect()
                iterm.connect(net)
            net.setDoNotTouch(True)
            added += 1
        output.setDoNotTouch(held)
    return added


def add_drives(block, master):
    """A drive buffer beside the gate that drives each lone leaf from more
    than DRIVE_GAP um away."""
    gap = round(DRIVE_GAP * block.getDbUnitsPerMicron())
    added = 0
    for leaf in lone_leaves:
        net = leaf.findITerm("A").getNet()
        source = driver(net)
        if source is None or not combinational(source.getInst()):
            continue
        x, y = driver_point(source)
        leaf_x, leaf_y = leaf.getLocation()
        if abs(x - leaf_x) + abs(y - leaf_y) <= gap:
            continue
        held = net.isDoNotTouch()
        net.setDoNotTouch(False)
        leaf.findITerm("A").disconnect()
        _, output = new_buffer(block, master, f"{leaf.getName()}_drive", (x, y), net)
        leaf.findITerm("A").connect(output)
        net.setDoNotTouch(held)
        output.setDoNotTouch(True)
        added += 1
    lone_leaves.clear()
    return added


def plan_selects(block, carrier, tree_masters):
    """Trees on the nets that a join's two valid inputs and its slices'
    skid_valid_q reach."""
    part = block.findInst(f"u_part_c{carrier}_p1")
    starts = []
    for pin_name in ("out_valid", "relay_out_valid"):
        iterm = part.findITerm(pin_name)
        if iterm is None or iterm.getNet() is None:
            raise SystemExit(f"joins: no net on {part.getName()}/{pin_name}")
        starts.append((pin_name, iterm))
    for half in range(2):
        prefix = f"u_join_c{carrier}.u_slice_in{half}.skid_valid_q"
        found = [inst for inst in block.getInsts() if inst.getName().startswith(prefix)]
        if len(found) != 1 or found[0].findITerm("QN") is None or found[0].findITerm("QN").getNet() is None:
            raise SystemExit(f"joins: no single register {prefix} with a net on QN")
        starts.append((f"skid{half}", found[0].findITerm("QN")))
    removed = 0
    trees = 0
    for label, iterm in starts:
        gates, _, _ = cone(iterm.getNet())
        removed += collapse(block, gates)
        gates, registers, nets = cone(iterm.getNet())
        selected = set()
        for register in registers:
            selected |= {register.getId()} | {gate.getId() for gate in private_gates(register)}
        count, _, _ = build_trees(block, nets, selected, tree_masters, f"join{carrier}_{label}")
        trees += count
    return removed, trees


def plan(block, masters, fences_of, units):
    """Every join: registers and their own gates into its stretch of the east
    channel, the enable logic beside fh{c}_ready, and a tree on each enable."""
    unit = block.getDbUnitsPerMicron()
    tree_masters = (masters[ROOT_BUFFER], masters[BRANCH_BUFFER], masters[LEAF_BUFFER])
    for carrier in range(4):
        port = block.findBTerm(f"fh{carrier}_ready")
        if port is None or port.getNet() is None:
            raise SystemExit(f"joins: no net on fh{carrier}_ready")
        gates, _, _ = cone(port.getNet())
        removed = collapse(block, gates)
        gates, registers, nets = cone(port.getNet())

        # Each register with the gates that only it reads serves one bit of
        # an enable. The output register, with its inverters to the fh
        # ports, moves to the pins in their order; the input slices stay
        # where global placement put them, next to the partition's pins.
        bundles = []
        bundled = set()
        per_bit = set()
        for register in registers:
            own = [gate for gate in private_gates(register) if gate.getId() not in per_bit]
            per_bit |= {register.getId()} | {gate.getId() for gate in own}
            out = output_gates(register)
            if not any(gate.findITerm("Y").getNet().getBTerms() for gate in out):
                # a slice register keeps its place, its own gates come to it
                for gate in own:
                    gate.setLocation(*register.getLocation())
                continue
            own += [gate for gate in out if gate.getId() not in per_bit]
            bundles.append((pin_height(register, own), register.getName(), [register] + own))
            bundled |= {register.getId()} | {gate.getId() for gate in own}
        bundles = [(height, bundle) for height, _, bundle in sorted(bundles)]
        logic = [gate for gate in gates if gate.getId() not in per_bit]
        members = {inst.getId() for inst, owner in units.values() if owner == f"join{carrier}"}
        logic += [gate for gate in fan_in(logic, members) if gate.getId() not in per_bit | bundled]

        # the join's stretch of the east channel, its first fence box
        x0, y0, x1, y1 = (round(value * unit) for value in fences_of[f"join{carrier}"][0])
        moving = bundled | {gate.getId() for gate in logic}
        fill = lay_out(block, bundles, (x0, y0, x1, y1), moving)

        # the enable logic beside the port, legalization spreads it
        pin = port.getBBox()
        pin_y = (pin.yMin() + pin.yMax()) // 2
        for gate in logic:
            gate.setLocation(x1 - gate.getMaster().getWidth() - round(unit), pin_y)

        # A root and leaves on each enable, the enable logic's own loads kept
        # on the net. A net of fewer registers' gates still takes them behind
        # one leaf, so that the logic after it sees a light load.
        trees, leaves, branches = build_trees(block, nets, per_bit, tree_masters, f"join{carrier}_enable")

        # Each half's valid, and each slice's skid_valid_q, selects the
        # slice registers in the same cycle. Through synthesis's inverter and
        # placement buffers the skid select ran over buffers of 63, 110 and
        # 118 loads in a chain (390 ps on one), so these nets get trees
        # like the ready's.
        select_removed, select_trees = plan_selects(block, carrier, tree_masters)
        removed += select_removed

        # Every leaf to the middle of its loads, then every branch to the
        # middle of its own, once nothing else moves. Without this, the leaf
        # on the ready's worst path stood 100 um from its loads (206 ps).
        # Each root goes beside the gate or register that drives it, so that
        # the strong root, not the enable logic, drives the wire to the
        # leaves: a root at the middle of its leaves, 28.5 fF of wire from
        # an AOI21x1 (the kit's largest AOI21), took 124 ps at 220 ps of input
        # slew on the ready's worst path at the global route.
        roots = list(trees_made["root"])
        branches_made = {branch.getName() for branch in trees_made["branch"]}
        for level in ("leaf", "branch", "root"):
            for buffer in trees_made[level]:
                source = driver(buffer.findITerm("A").getNet()) if level == "root" else None
                if source is not None:
                    buffer.setLocation(*driver_point(source))
                    continue
                output = buffer.findITerm("Y").getNet()
                spots = [pin_point(iterm) for iterm in output.getITerms() if iterm.isInputSignal()]
                if spots:
                    buffer.setLocation(*centroid(spots))
            trees_made[level].clear()
        drives = add_drives(block, masters[BRANCH_BUFFER])
        far = add_far_branches(block, masters[BRANCH_BUFFER], roots, branches_made)

        print(f"joins: join {carrier}, {removed} buffers removed, {len(bundles)} output registers of "
              f"{len(registers)} enabled and {len(bundled) - len(bundles)} of their gates laid out at "
              f"{100 * fill:.0f}% of the channel's rows, {len(logic)} enable gates beside fh{carrier}_ready, "
              f"{trees} enable trees with {leaves} leaves and {branches} branches, {select_trees} select trees, "
              f"{drives} drive buffers, {far} far branches")
