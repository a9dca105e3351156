"""The top's own scan chains, stitched by location, each with its ports on
the south edge straight below its two ends."""

import math
import os
import re
import sys

import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
from scan_chains import center, driver, loads, port_net, remove_dead

PIN_STEP = 0.480


def south_spots(block, moving):
    """x in um of every pin on the south edge, but the ones that move."""
    unit = block.getDbUnitsPerMicron()
    spots = []
    for bterm in block.getBTerms():
        if bterm.getName() in moving:
            continue
        for bpin in bterm.getBPins():
            box = bpin.getBBox()
            if box.yMin() == 0:
                spots.append((box.xMin() + box.xMax()) / 2 / unit)
    return spots


def free_spot(spots, x, low, high):
    """The free place on the edge nearest x, PIN_STEP from every other pin."""
    for step in range(0, 4000):
        for candidate in (x + step * PIN_STEP / 4, x - step * PIN_STEP / 4):
            if low <= candidate <= high and all(abs(candidate - other) >= PIN_STEP for other in spots):
                return candidate
    raise SystemExit(f"scan: no free place on the south edge near x = {x:.1f} um")


def place_south(tcl, block, name, x, layer):
    tcl(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x:.3f} 0.0}} "
        f"-pin_size {{0.024 0.2}} -force_to_die_boundary")
    box = block.findBTerm(name).getBBox()
    return (box.xMin() + box.xMax()) / 2 / block.getDbUnitsPerMicron()


def order_strip(flops):
    """Up the western half of a strip and down the eastern half, halves of
    equal count, so that both ends lie at its south end."""
    by_x = sorted(flops, key=lambda flop: center(flop))
    half = len(by_x) // 2
    west = sorted(by_x[:half], key=lambda flop: center(flop)[1])
    east = sorted(by_x[half:], key=lambda flop: -center(flop)[1])
    return west + east


def chain_end(ordered, keep_off_end):
    """Index of the flop that ends the chain: the southmost one that is no
    synchronizer's first stage, nearest the strip's own end on a tie.

    Every input port of the top but the resets is timed on clk_core, so only
    the reset registers' first stages, named in keep_off_end, are
    synchronizers; the sample and AXI port registers may end a chain.
    """
    last = center(ordered[-1])
    best = None
    for position, flop in enumerate(ordered):
        if any(re.search(pattern, flop.getName()) for pattern in keep_off_end):
            continue
        x, y = center(flop)
        rank = (y, abs(x - last[0]) + abs(y - last[1]))
        if best is None or rank < best[0]:
            best = (rank, position)
    if best is None:
        raise SystemExit("scan: a strip holds no flop that may end a chain")
    return best[1]


def stitch(block, tcl, chains, max_length, report, first_chain, keep_off_end=(), layer="M5"):
    """Strips of equal count from west to east, each up its west half and
    down its east half, numbered from first_chain in the same order."""
    unit = block.getDbUnitsPerMicron()
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
    if not flops:
        raise SystemExit("scan: no scan flops")
    length = math.ceil(len(flops) / chains)
    if length > max_length:
        raise SystemExit(f"scan: {len(flops)} flops need chains of {length}, over {max_length}")
    flops.sort(key=center)
    strips = [flops[index * len(flops) // chains:(index + 1) * len(flops) // chains] for index in range(chains)]
    _, enable = port_net(block, "scan_en")

    # old ties on SI and SE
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

    # ports below the chain's ends, inside the die's south edge
    names = {f"scan_{side}[{chain}]" for chain in range(first_chain, first_chain + chains) for side in ("in", "out")}
    spots = south_spots(block, names)
    die = block.getDieArea()
    low, high = die.xMin() / unit + 0.5, die.xMax() / unit - 0.5

    rows = []
    for index, strip in enumerate(strips):
        chain = first_chain + index
        ordered = order_strip(strip)
        ordered.append(ordered.pop(chain_end(ordered, keep_off_end)))
        scan_in, in_net = port_net(block, f"scan_in[{chain}]")
        scan_out, _ = port_net(block, f"scan_out[{chain}]")
        for port, flop in ((scan_in, ordered[0]), (scan_out, ordered[-1])):
            x = free_spot(spots, center(flop)[0] / unit, low, high)
            spots.append(place_south(tcl, block, port.getName(), x, layer))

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
        first, last = center(ordered[0]), center(ordered[-1])
        print(f"scan: chain {chain}, {len(ordered)} flops, in at x {spots[-2]:.2f} below "
              f"({first[0] / unit:.1f}, {first[1] / unit:.1f}), out at x {spots[-1]:.2f} below "
              f"({last[0] / unit:.1f}, {last[1] / unit:.1f}) um")
        rows.append((chain, scan_in.getName(), scan_out.getName(), len(ordered), len(ordered) % 2,
                     " ".join(flop.getName() for flop in ordered)))

    removed = 0
    for name in sorted(dead):
        inst = block.findInst(name)
        if inst is not None:
            removed += remove_dead(block, inst)

    with open(report, "w") as stream:
        stream.write("chain\tscan_in\tscan_out\tlength\tinversion_parity\tflops\n")
        for row in rows:
            stream.write("\t".join(str(field) for field in row) + "\n")
    print(f"scan: {len(flops)} flops in {chains} chains of at most {max(row[3] for row in rows)}, "
          f"{len(gates)} clock gates on scan_en, {removed} tie and buffer cells removed")
    return rows
