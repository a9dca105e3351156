"""Clock sinks after the tree: strays back to a near leaf, and the port
registers brought to one arrival."""

import odb
import openroad

import port_registers

BUFFER = "BUFx4_ASAP7_75t_SL"


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def center(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def is_buffer(inst):
    return inst.getMaster().getName().startswith("BUF")


def domain(net):
    """The clock gate or port at the head of a clock net's branch."""
    for _ in range(64):
        source = driver(net)
        if source is None:
            return "port"
        inst = source.getInst()
        if not is_buffer(inst):
            return inst.getName()
        net = inst.findITerm("A").getNet()
    return "deep"


def leaves(block):
    """Clock nets driven by a buffer that feed registers."""
    found = []
    for net in block.getNets():
        if net.getSigType() != "CLOCK":
            continue
        source = driver(net)
        if source is None or not is_buffer(source.getInst()):
            continue
        if any(port_registers.is_register(iterm.getInst()) for iterm in net.getITerms() if iterm.isInputSignal()):
            found.append(net)
    return found


def relocate_tree_buffers(block, limit_um=30.0):
    """Moves each buffer of the tree to the middle of its loads when it sits
    far from them, below the macro row if that middle falls on a macro. The
    tree builder placed branch buffers at points of its own, and the
    legalizer then pushed some into the narrow channels between the banks,
    such as one 115 um from its loads whose wire took 161 ps after global
    routing."""
    micron = block.getDbUnitsPerMicron()
    macros = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]
    moved = 0
    for inst in block.getInsts():
        if not is_buffer(inst):
            continue
        output = inst.findITerm("Y")
        net = output.getNet() if output is not None else None
        if net is None or net.getSigType() != "CLOCK":
            continue
        places = [iterm.getAvgXY()[1:] for iterm in net.getITerms() if iterm.isInputSignal()]
        places = [place for place in places if place]
        if not places:
            continue
        x = (min(p[0] for p in places) + max(p[0] for p in places)) // 2
        y = (min(p[1] for p in places) + max(p[1] for p in places)) // 2
        if distance(center(inst), (x, y)) <= limit_um * micron:
            continue
        for box in macros:
            if box.xMin() - micron <= x <= box.xMax() + micron and y >= box.yMin() - micron:
                y = min(y, box.yMin() - 2 * micron)
        inst.setLocation(x - inst.getMaster().getWidth() // 2, y)
        moved += 1
    print(f"clock tree: {moved} buffers moved to the middle of their loads")
    return moved


def reattach_strays(block, limit_um=40.0, fanout=24):
    """Moves each register that the tree builder clustered far from its leaf
    buffer onto the nearest leaf of the same branch."""
    micron = block.getDbUnitsPerMicron()
    nets = leaves(block)
    by_domain = {}
    for net in nets:
        by_domain.setdefault(domain(net), []).append(net)
    load = {net.getName(): sum(1 for iterm in net.getITerms() if iterm.isInputSignal()) for net in nets}
    moved = 0
    for net in nets:
        here = center(driver(net).getInst())
        for iterm in list(net.getITerms()):
            inst = iterm.getInst()
            if not iterm.isInputSignal() or not port_registers.is_register(inst):
                continue
            position = center(inst)
            if distance(position, here) <= limit_um * micron:
                continue
            options = [other for other in by_domain[domain(net)]
                       if other is not net and load[other.getName()] < fanout]
            if not options:
                continue
            best = min(options, key=lambda other: distance(center(driver(other).getInst()), position))
            if distance(center(driver(best).getInst()), position) >= distance(position, here):
                continue
            iterm.disconnect()
            iterm.connect(best)
            load[best.getName()] += 1
            load[net.getName()] -= 1
            moved += 1
    print(f"clock sinks: {moved} registers moved to a leaf within reach")
    return moved


class Balancer:
    def __init__(self, design, tcl):
        self.design = design
        self.tcl = tcl
        self.block = design.getBlock()
        self.timing = openroad.Timing(design)
        self.master = self.block.getDataBase().findMaster(BUFFER)
        self.count = 0

    def arrival(self, inst):
        return self.timing.getPinArrival(inst.findITerm("CLK"), openroad.Timing.Rise) * 1e12

    def new_buffer(self, source_net, sinks, prefix):
        """A buffer on source_net that takes over the given sink pins."""
        name = f"clkbal_{prefix}_{self.count}"
        self.count += 1
        inst = odb.dbInst.create(self.block, self.master, name)
        net = odb.dbNet.create(self.block, f"clknet_bal_{prefix}_{self.count}")
        net.setSigType("CLOCK")
        inst.findITerm("A").connect(source_net)
        inst.findITerm("Y").connect(net)
        for iterm in sinks:
            iterm.disconnect()
            iterm.connect(net)
        xs = [center(iterm.getInst())[0] for iterm in sinks]
        ys = [center(iterm.getInst())[1] for iterm in sinks]
        inst.setLocation(sum(xs) // len(xs), sum(ys) // len(ys))
        inst.setPlacementStatus("PLACED")
        return net

    def balance(self, registers, window_ps=20.0, rounds=4):
        """Early groups of port registers get a buffer stage more, late groups
        a leaf one level nearer the root, until every group is within the
        window of the port registers' mean arrival. A stage moves a group by
        about 20 ps and a hoisted group loads the net above it, so a narrower
        window or a fixed target made groups swing from side to side."""
        rows = []
        for round_number in range(rounds + 1):
            self.tcl("estimate_parasitics -placement")
            arrivals = {inst: self.arrival(inst) for inst in registers}
            mean = sum(arrivals.values()) / len(arrivals)
            target = mean
            spread = max(abs(value - mean) for value in arrivals.values())
            outside = sum(abs(value - mean) > window_ps for value in arrivals.values())
            rows.append((round_number, mean, spread, outside))
            print(f"port clock: round {round_number}, mean {mean:.1f} ps, furthest {spread:.1f} ps from it, "
                  f"{outside} of {len(arrivals)} outside {window_ps:.0f} ps")
            if round_number == rounds or outside == 0:
                break
            groups = {}
            for inst, value in arrivals.items():
                if abs(value - target) <= window_ps:
                    continue
                iterm = inst.findITerm("CLK")
                groups.setdefault((iterm.getNet().getName(), value > target), []).append(iterm)
            for (net_name, late), sinks in sorted(groups.items()):
                net = self.block.findNet(net_name)
                if not late:
                    self.new_buffer(net, sinks, "delay")
                    continue
                # a late group hangs on a copy of its leaf buffer one level up
                source = driver(net)
                if source is None or not is_buffer(source.getInst()):
                    continue
                parent = source.getInst().findITerm("A").getNet()
                grand = driver(parent)
                if grand is None or not is_buffer(grand.getInst()):
                    continue
                self.new_buffer(grand.getInst().findITerm("A").getNet(), sinks, "hoist")
                self.remove_if_unloaded(net)
        return rows

    def remove_if_unloaded(self, net):
        """A balancing buffer left without sinks goes, with its net."""
        if any(iterm.isInputSignal() for iterm in net.getITerms()):
            return
        source = driver(net)
        if source is None or not source.getInst().getName().startswith("clkbal_"):
            return
        inst = source.getInst()
        odb.dbInst.destroy(inst)
        odb.dbNet.destroy(net)
