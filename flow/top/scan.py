import re

import odb
import openroad

tech = openroad.Tech()
design = openroad.Design(tech)
tcl = design.evalTclString
tcl("source flow/top/common.tcl")
tcl("load_stage 3_power")

block = design.getBlock()
masters = {master.getName(): master for lib in design.getDb().getLibs() for master in lib.getMasters()}
tie_master = masters["TIELOx1_ASAP7_75t_L"]

# DFFHQN to SDFH of the same drive and threshold voltage
swapped = 0
for inst in list(block.getInsts()):
    match = re.fullmatch(r"DFFHQNx(\d)_ASAP7_75t_(\w+)", inst.getMaster().getName())
    if not match:
        continue
    twin = masters[f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}"]

    # a new instance of the same name, since the pin sets differ
    name = inst.getName()
    nets = {pin: inst.findITerm(pin).getNet() for pin in ("D", "CLK", "QN")}
    odb.dbInst.destroy(inst)
    inst = odb.dbInst.create(block, twin, name)
    for pin, net in nets.items():
        if net:
            inst.findITerm(pin).connect(net)

    # scan input and enable held low until the chains are stitched
    tie = odb.dbInst.create(block, tie_master, f"scan_tie_{swapped}")
    net = odb.dbNet.create(block, f"scan_tie_{swapped}")
    tie.findITerm("L").connect(net)
    inst.findITerm("SI").connect(net)
    inst.findITerm("SE").connect(net)
    swapped += 1

left = [i.getName() for i in block.getInsts() if i.getMaster().getName().startswith(("DFF", "DHL", "DLL"))]
if left:
    raise SystemExit(f"scan: flops without a scan twin: {left[:10]}")
print(f"scan: {swapped} flops swapped to SDFH")

tcl("finish_stage 4_scan")
