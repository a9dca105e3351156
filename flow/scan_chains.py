"""Scan chains stitched by location, for any level."""

import math
import re

import odb


def center(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def loads(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal()] + list(net.getBTerms())


def remove_dead(block, inst):
    """Removes a cell whose outputs drive nothing, then its drivers that end up the same."""
    outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
    if any(iterm.getNet() and loads(iterm.getNet()) for iterm in outputs):
        return 0
    inputs = [iterm.getNet() for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getNet()]
    for iterm in outputs:
        if iterm.getNet():
            odb.dbNet.destroy(iterm.getNet())
    odb.dbInst.destroy(inst)
    removed = 1
    for net in inputs:
        source = driver(net)
        if source and not loads(net):
            removed += remove_dead(block, source.getInst())
        elif not source and not loads(net) and not net.getBTerms():
            odb.dbNet.destroy(net)
    return removed


def port_net(block, name):
    port = block.findBTerm(name)
    if port is None:
        raise SystemExit(f"scan: no port {name}")
    net = port.getNet()
    if net is None:
        net = odb.dbNet.create(block, name)
        port.connect(net)
    return port, net


def fed_by_input_port(flop):
    """True for a flop whose data comes straight from an input port, through buffers only."""
    net = flop.findITerm("D").getNet()
    for _ in range(8):
        if net is None:
            return False
        if any(port.getIoType() == "INPUT" for port in net.getBTerms()):
            return True
        source = driver(net)
        if source is None or not source.getInst().getMaster().getName().startswith("BUF"):
            return False
        net = source.getInst().findITerm("A").getNet()
    return False


def order_strip(flops):
    """Up the west half of a strip and down the east half, so both ends lie at the south edge."""
    xs = sorted(center(flop)[0] for flop in flops)
    middle = xs[len(xs) // 2]
    west = sorted((flop for flop in flops if center(flop)[0] < middle), key=lambda f: center(f)[1])
    east = sorted((flop for flop in flops if center(flop)[0] >= middle), key=lambda f: -center(f)[1])
    return west + east


def stitch(block, chains, max_length, report, in_name="scan_in[{}]", out_name="scan_out[{}]",
           enable_name="scan_en", first_chain=0, flop_pattern=r"SDFH", keep_off_end=()):
    flops = [inst for inst in block.getInsts() if re.match(flop_pattern, inst.getMaster().getName())]
    if not flops:
        raise SystemExit("scan: no scan flops")
    length = math.ceil(len(flops) / chains)
    if length > max_length:
        raise SystemExit(f"scan: {len(flops)} flops need chains of {length}, over {max_length}")

    # strips of equal count from west to east, matched to the ports in the same order
    flops.sort(key=lambda flop: center(flop))
    strips = [flops[index * len(flops) // chains:(index + 1) * len(flops) // chains] for index in range(chains)]
    ports = []
    for chain in range(first_chain, first_chain + chains):
        scan_in, in_net = port_net(block, in_name.format(chain))
        scan_out, _ = port_net(block, out_name.format(chain))
        box = scan_in.getBPins()[0].getBBox()
        ports.append((box.xMin(), box.yMin(), chain, scan_in, in_net, scan_out))
    ports.sort(key=lambda entry: entry[:2])
    _, enable = port_net(block, enable_name)

    # old ties on SI, SE and the scan outputs
    dead = set()
    for flop in flops:
        for pin in ("SI", "SE"):
            iterm = flop.findITerm(pin)
            net = iterm.getNet()
            if net is not None:
                iterm.disconnect()
                source = driver(net)
                if source is not None:
                    dead.add(source.getInst().getName())
        flop.findITerm("SE").connect(enable)

    # clock gates open while shifting
    gates = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("ICG")]
    for gate in gates:
        iterm = gate.findITerm("SE")
        net = iterm.getNet()
        if net is not None:
            iterm.disconnect()
            source = driver(net)
            if source is not None:
                dead.add(source.getInst().getName())
        iterm.connect(enable)

    rows = []
    for strip, (_, _, chain, scan_in, in_net, scan_out) in zip(strips, ports):
        ordered = order_strip(strip)

        # no chain ends on a synchronizer's first stage
        for position in range(len(ordered) - 1, -1, -1):
            flop = ordered[position]
            if not fed_by_input_port(flop) and not any(re.search(p, flop.getName()) for p in keep_off_end):
                ordered.append(ordered.pop(position))
                break

        previous = in_net
        for flop in ordered:
            flop.findITerm("SI").connect(previous)
            qn = flop.findITerm("QN")
            if qn.getNet() is None:
                net = odb.dbNet.create(block, f"scan_{chain}_{flop.getName()}")
                qn.connect(net)
            previous = qn.getNet()

        old = scan_out.getNet()
        scan_out.disconnect()
        scan_out.connect(previous)
        if old is not None:
            source = driver(old)
            if source is not None and not loads(old):
                dead.add(source.getInst().getName())
            elif source is None and not loads(old):
                odb.dbNet.destroy(old)
        rows.append((chain, scan_in.getName(), scan_out.getName(), len(ordered), len(ordered) % 2,
                     " ".join(flop.getName() for flop in ordered)))

    removed = 0
    for name in sorted(dead):
        inst = block.findInst(name)
        if inst is not None:
            removed += remove_dead(block, inst)

    rows.sort()
    with open(report, "w") as stream:
        stream.write("chain\tscan_in\tscan_out\tlength\tinversion_parity\tflops\n")
        for row in rows:
            stream.write("\t".join(str(field) for field in row) + "\n")
    longest = max(row[3] for row in rows)
    print(f"scan: {len(flops)} flops in {chains} chains of at most {longest}, "
          f"{len(gates)} clock gates on {enable_name}, {removed} tie and buffer cells removed")
    return rows
