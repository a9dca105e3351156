"""Scan chains reordered after the clock tree, so that flops on one clock leaf follow each other."""

import re

import odb

from scan_chains import driver, fed_by_input_port, loads, remove_dead


def next_flops(net, seen=None):
    """SI pins fed by a net, also through the buffers that repair put on it."""
    seen = seen or set()
    found = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if iterm.getMTerm().getName() == "SI":
            found.append(inst)
        elif inst.getMaster().getName().startswith("BUF") and inst.getName() not in seen:
            seen.add(inst.getName())
            output = inst.findITerm("Y").getNet()
            if output is not None:
                found += next_flops(output, seen)
    return found


def trace(block, scan_in):
    """Flops of one chain in shift order, from its scan input."""
    net = block.findBTerm(scan_in).getNet()
    flops = []
    while net is not None:
        following = next_flops(net)
        if not following:
            break
        if len(following) > 1:
            raise SystemExit(f"scan: chain from {scan_in} forks at {net.getName()}")
        flops.append(following[0])
        net = flops[-1].findITerm("QN").getNet()
    return flops


def downstream(net):
    """Nets that buffers on a net drive, for a scan output behind a port buffer."""
    found = []
    for iterm in net.getITerms() if net is not None else []:
        inst = iterm.getInst()
        if iterm.isInputSignal() and inst.getMaster().getName().startswith("BUF"):
            output = inst.findITerm("Y").getNet()
            if output is not None:
                found += [output] + downstream(output)
    return found


def leaf(flop):
    return flop.findITerm("CLK").getNet().getName()


def leaf_changes(flops):
    return sum(leaf(before) != leaf(after) for before, after in zip(flops[:-1], flops[1:]))


def order_by_clock(block, chains, report, in_name="scan_in[{}]", out_name="scan_out[{}]", first_chain=0,
                   keep_off_end=()):
    """Groups keep the order in which the chain first reaches them, so the
    chain still walks its strip, and a hold risk remains only where it
    changes leaf."""
    chains = [{"chain": str(chain), "scan_in": in_name.format(chain), "scan_out": out_name.format(chain)}
              for chain in range(first_chain, first_chain + chains)]

    rows = []
    before = after = 0
    dead = set()
    for entry in chains:
        flops = trace(block, entry["scan_in"])
        last = flops[-1].findITerm("QN").getNet() if flops else None
        if not flops or block.findBTerm(entry["scan_out"]).getNet() not in (last, *downstream(last)):
            raise SystemExit(f"scan: chain {entry['chain']} does not trace from {entry['scan_in']} "
                             f"to {entry['scan_out']}")
        groups = {}
        for flop in flops:
            groups.setdefault(leaf(flop), []).append(flop)
        ordered = [flop for group in groups.values() for flop in group]

        # no chain ends on a synchronizer's first stage
        for position in range(len(ordered) - 1, -1, -1):
            flop = ordered[position]
            if not fed_by_input_port(flop) and not any(re.search(p, flop.getName()) for p in keep_off_end):
                ordered.append(ordered.pop(position))
                break
        before += leaf_changes(flops)
        after += leaf_changes(ordered)

        # the scan output keeps its port buffers, which move to the new last flop
        port_buffer = None
        scan_out = block.findBTerm(entry["scan_out"])
        if scan_out.getNet() is not last:
            for iterm in last.getITerms():
                inst = iterm.getInst()
                if iterm.isInputSignal() and inst.getMaster().getName().startswith("BUF"):
                    output = inst.findITerm("Y").getNet()
                    if output is not None and scan_out.getNet() in (output, *downstream(output)):
                        port_buffer = iterm

        # SI straight from the previous QN; buffers left without loads go,
        # except the scan input's port buffer, which feeds the new first flop
        first = flops[0].findITerm("SI").getNet()
        for flop in ordered:
            iterm = flop.findITerm("SI")
            net = iterm.getNet()
            iterm.disconnect()
            source = driver(net) if net is not None else None
            if source is not None and not loads(net):
                dead.add(source.getInst().getName())
        previous = first
        for flop in ordered:
            flop.findITerm("SI").connect(previous)
            previous = flop.findITerm("QN").getNet()
        if port_buffer is not None:
            port_buffer.disconnect()
            port_buffer.connect(previous)
        else:
            old = scan_out.getNet()
            scan_out.disconnect()
            scan_out.connect(previous)
            source = driver(old) if old is not None else None
            if source is not None and not loads(old):
                dead.add(source.getInst().getName())
        rows.append((int(entry["chain"]), entry["scan_in"], entry["scan_out"], len(ordered), len(ordered) % 2,
                     " ".join(flop.getName() for flop in ordered)))

    removed = 0
    for name in sorted(dead):
        inst = block.findInst(name)
        if inst is not None and inst.getMaster().getName().startswith("BUF"):
            removed += remove_dead(block, inst)

    with open(report, "w") as stream:
        stream.write("chain\tscan_in\tscan_out\tlength\tinversion_parity\tflops\n")
        for row in sorted(rows):
            stream.write("\t".join(str(field) for field in row) + "\n")
    print(f"scan: chains reordered by clock leaf, {before} leaf changes before and {after} after, "
          f"{removed} buffers removed")
    return rows
