"""Each column's table requests as a chain of buffers down the column.

The table registers drive the same tbl_* pins of the four partitions of
their column. Timing-driven placement buffered these nets while the
registers still stood in the west, and the fences then moved the registers
to the control registers' stretch of the north channel without the
buffers: tbl_wdata[31] of the east column ran 200 um west and back before
it turned south, 608 ps to the south row. Here the buffers between a
register and the pins are removed, and the register, with the inverter
that follows it, goes to the north channel straight above the north row's
pin. Its net keeps that pin, and a buffer in the channel above each lower
row drives that row's pin and the next buffer down, so the wire between
them crosses a partition on M7. The long wire moves to the register's
input, a crossing from the control clock that needs hold delay anyway.
"""

import os
import sys

import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
from scan_chains import driver

import join_enables

CHAIN_BUFFER = "BUFx4f_ASAP7_75t_L"


def source_net(net):
    """The net ahead of every buffer that drives this one."""
    while True:
        source = driver(net)
        if source is None or not join_enables.is_buffer(source.getInst()):
            return net
        net = source.getInst().findITerm("A").getNet()


def buffers_after(net):
    """Buffers that a net reaches through buffers."""
    found = set()
    stack = [net]
    while stack:
        for iterm in stack.pop().getITerms():
            inst = iterm.getInst()
            if iterm.isInputSignal() and join_enables.is_buffer(inst) and inst not in found:
                found.add(inst)
                output = inst.findITerm("Y").getNet()
                if output is not None:
                    stack.append(output)
    return found


def plan(block, masters, halo):
    unit = block.getDbUnitsPerMicron()
    master = masters[CHAIN_BUFFER]
    chains = 0
    removed = 0
    moved = 0
    for side in range(2):
        column = [block.findInst(f"u_part_c{row}_p{side}") for row in range(4)]
        if None in column:
            raise SystemExit(f"tables: column {side} lacks a partition")
        for iterm in column[3].getITerms():
            name = iterm.getMTerm().getName()
            if not name.startswith("tbl_") or not iterm.isInputSignal() or iterm.getNet() is None:
                continue
            pins = [part.findITerm(name) for part in column]
            if any(pin.getNet() is None for pin in pins):
                continue
            sources = {source_net(pin.getNet()).getId(): source_net(pin.getNet()) for pin in pins}
            if len(sources) != 1:
                # a request of one partition alone, such as tbl_req
                continue
            net = next(iter(sources.values()))
            if net.isDoNotTouch() or net.getBTerms():
                continue
            removed += join_enables.collapse(block, buffers_after(net))
            if any(pin.getNet().getId() != net.getId() for pin in pins):
                raise SystemExit(f"tables: {name} of column {side} still reaches a pin through a held buffer")

            # the register and its inverters to the column's head
            head = []
            stage = driver(net)
            while stage is not None and stage.getInst().getMaster().getName().startswith("INV"):
                head.append(stage.getInst())
                stage = driver(source_net(stage.getInst().findITerm("A").getNet()))
            if stage is None or not stage.getInst().getMaster().isSequential():
                raise SystemExit(f"tables: {name} of column {side} starts at no register")
            register = stage.getInst()
            for inverter in head:
                removed += join_enables.collapse(block, buffers_after(source_net(inverter.findITerm("A").getNet())))
            box = pins[3].getBBox()
            x = (box.xMin() + box.xMax()) // 2
            y = column[3].getBBox().yMax() + round(halo * unit)
            for cell in [register] + head[::-1]:
                cell.setLocation(x, y)
                x += cell.getMaster().getWidth()
            moved += 1

            # the north row stays on the register's net, each lower row
            # takes a buffer in the channel above it
            previous = net
            chain = []
            for row in (2, 1, 0):
                pin = pins[row]
                box = pin.getBBox()
                x = (box.xMin() + box.xMax()) // 2 - master.getWidth() // 2
                y = column[row].getBBox().yMax() + round(halo * unit)
                buffer, output = join_enables.new_buffer(
                    block, master, f"table{side}_{name.replace('[', '_').replace(']', '')}_row{row}", (x, y), previous)
                pin.disconnect()
                pin.connect(output)
                chain.append(output)
                previous = output
            for member in chain:
                member.setDoNotTouch(True)
            chains += 1
    print(f"tables: {chains} request nets chained down their columns, {moved} registers at their heads, "
          f"{removed} buffers removed")
