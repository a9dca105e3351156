"""Registers on port paths."""

DEPTH = 4


def is_register(inst):
    master = inst.getMaster()
    return not master.isBlock() and master.findMTerm("CLK") is not None and not master.getName().startswith("ICG")


def is_logic(inst):
    master = inst.getMaster()
    return not master.isBlock() and master.findMTerm("CLK") is None


def signal_ports(net, direction):
    return [bterm for bterm in net.getBTerms() if bterm.getIoType() == direction and bterm.getSigType() == "SIGNAL"]


def fan_in_ports(net, depth=DEPTH):
    """Input ports that reach a net through logic only."""
    found, frontier, seen = set(), [net], set()
    for _ in range(depth + 1):
        following = []
        for net in frontier:
            if net is None or net.getName() in seen or net.getSigType() != "SIGNAL":
                continue
            seen.add(net.getName())
            found.update(bterm.getName() for bterm in signal_ports(net, "INPUT"))
            for iterm in net.getITerms():
                if iterm.isOutputSignal() and is_logic(iterm.getInst()):
                    following += [other.getNet() for other in iterm.getInst().getITerms() if other.isInputSignal()]
        frontier = following
    return found


def fan_out_ports(net, depth=DEPTH):
    """Output ports that a net reaches through logic only."""
    found, frontier, seen = set(), [net], set()
    for _ in range(depth + 1):
        following = []
        for net in frontier:
            if net is None or net.getName() in seen or net.getSigType() != "SIGNAL":
                continue
            seen.add(net.getName())
            found.update(bterm.getName() for bterm in signal_ports(net, "OUTPUT"))
            for iterm in net.getITerms():
                if iterm.isInputSignal() and is_logic(iterm.getInst()):
                    following += [other.getNet() for other in iterm.getInst().getITerms() if other.isOutputSignal()]
        frontier = following
    return found


def find(block):
    """Each register on a port path, with the ports that it meets."""
    registers = {}
    for inst in block.getInsts():
        if not is_register(inst):
            continue
        ports = set()
        data = inst.findITerm("D")
        if data is not None and data.getNet() is not None:
            ports |= fan_in_ports(data.getNet())
        for name in ("Q", "QN"):
            output = inst.findITerm(name)
            if output is not None and output.getNet() is not None:
                ports |= fan_out_ports(output.getNet())
        if ports:
            registers[inst] = ports
    return registers


def output_chain(register, port):
    """Buffers and inverters from a register's output to one output port."""
    for name in ("QN", "Q"):
        iterm = register.findITerm(name)
        if iterm is None or iterm.getNet() is None:
            continue
        cells, net = [], iterm.getNet()
        for _ in range(DEPTH + 4):
            if any(bterm.getName() == port for bterm in net.getBTerms()):
                return cells
            following = [load for load in net.getITerms() if load.isInputSignal()
                         and load.getInst().getMaster().getName().startswith(("BUF", "INV"))
                         and port in fan_out_ports(next(other.getNet() for other in load.getInst().getITerms()
                                                        if other.isOutputSignal()))]
            if len(following) != 1:
                break
            cell = following[0].getInst()
            cells.append(cell)
            net = next(other.getNet() for other in cell.getITerms() if other.isOutputSignal())
    return None


def move_to_output_pins(block, registers, slack, limit_um=30.0):
    """Moves a register that drives a failing output port through buffers
    alone, and those buffers, next to the port's pin when the placer left it
    far inside."""
    micron = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    moved = []
    for register, ports in registers.items():
        outputs = [port for port in ports if block.findBTerm(port).getIoType() == "OUTPUT"]
        if len(outputs) != 1:
            continue
        port = outputs[0]
        bterm = block.findBTerm(port)
        if slack(port) >= 0:
            continue
        chain = output_chain(register, port)
        if chain is None:
            continue
        box = bterm.getBBox()
        x = min(max((box.xMin() + box.xMax()) // 2, core.xMin() + 2 * micron), core.xMax() - 4 * micron)
        y = min(max((box.yMin() + box.yMax()) // 2, core.yMin() + 2 * micron), core.yMax() - 2 * micron)
        rx, ry = register.getLocation()
        if abs(rx - x) + abs(ry - y) <= limit_um * micron:
            continue
        for inst in [register] + chain:
            inst.setLocation(x, y)
        moved.append(port)
    print(f"port registers: {len(moved)} moved to their output pins: {' '.join(sorted(moved))}")
    return moved


def fan_out_registers(net, depth=DEPTH):
    """Registers whose data input a net reaches through logic only."""
    found, frontier, seen = set(), [net], set()
    for _ in range(depth + 1):
        following = []
        for net in frontier:
            if net is None or net.getName() in seen or net.getSigType() != "SIGNAL":
                continue
            seen.add(net.getName())
            for iterm in net.getITerms():
                if not iterm.isInputSignal():
                    continue
                inst = iterm.getInst()
                if is_register(inst):
                    found.add(inst)
                elif is_logic(inst):
                    following += [other.getNet() for other in inst.getITerms() if other.isOutputSignal()]
        frontier = following
    return found


def hold_at_edges(block, west_patterns, east_patterns, west_cells=(), east_cells=(), columns=8):
    """Places each register that meets only feedthrough ports at the edge of
    those ports, level with their pins, and fixes it there. A register that
    meets both edges goes to the edge of the output that it drives. Registers
    named by the cell patterns go to their edge too, level with the held
    registers that they feed."""
    import fnmatch

    def side(port):
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in west_patterns):
            return "west"
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in east_patterns):
            return "east"
        return None

    micron = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    row = block.getRows()[0]
    row_height = row.getSite().getHeight()
    chosen = {"west": [], "east": []}
    for inst, ports in find(block).items():
        sides = {side(port) for port in ports}
        if None in sides:
            continue
        if len(sides) == 2:
            outputs = [port for port in ports if block.findBTerm(port).getIoType() == "OUTPUT"]
            sides = {side(port) for port in outputs}
            ports = outputs
            if len(sides) != 1:
                continue
        edge = sides.pop()
        pins = [block.findBTerm(port).getBBox() for port in ports if side(port) == edge]
        y = sum((box.yMin() + box.yMax()) // 2 for box in pins) // len(pins)
        chosen[edge].append((y, inst))
    level = {inst.getName(): y for entries in chosen.values() for y, inst in entries}
    for edge, patterns in (("west", west_cells), ("east", east_cells)):
        for inst in block.getInsts():
            if inst.getName() in level or not is_register(inst):
                continue
            if not any(fnmatch.fnmatchcase(inst.getName(), pattern) for pattern in patterns):
                continue
            fed = []
            for name in ("Q", "QN"):
                output = inst.findITerm(name)
                if output is not None and output.getNet() is not None:
                    fed += [level[other.getName()] for other in fan_out_registers(output.getNet())
                            if other.getName() in level]
            if fed:
                chosen[edge].append((sum(fed) // len(fed), inst))
    held = []
    for edge, entries in chosen.items():
        entries.sort(key=lambda entry: (entry[0], entry[1].getName()))
        for index, (y, inst) in enumerate(entries):
            width = inst.getMaster().getWidth()
            step = 2 * micron
            if edge == "west":
                x = core.xMin() + micron + (index % columns) * step
            else:
                x = core.xMax() - micron - width - (index % columns) * step
            y = core.yMin() + max(0, min(y - core.yMin(), core.dy() - row_height)) // row_height * row_height
            inst.setLocation(x, y)
            inst.setPlacementStatus("FIRM")
            held.append(inst)
    print(f"feedthrough registers: {len(chosen['west'])} held at the west edge, {len(chosen['east'])} at the east edge")
    return held
