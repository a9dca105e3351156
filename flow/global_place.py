import os
import sys

import odb
import openroad

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import port_registers
import scan_chains

tech = openroad.Tech()
design = openroad.Design(tech)
tcl = design.evalTclString
tcl("source flow/common.tcl")
tcl("load_stage 4_scan")

# timing-driven global placement
# Routability-driven placement read the router's estimate as crowded
# (congestion 1.24), inflated the cells and raised its own target density
# to 0.90, so the west half of the band came out 80 to 100% full and the
# repair stages' legalization pushed cells 20 um and more, whose rerouted
# nets then lost up to 350 ps. The one real hot spot, the read gap, is
# handled below.

# The read side of the buffer, below the gap between the two bank halves,
# keeps at most 40% cells, so the read mux spreads along the band and the
# eight banks' read data reach it over more tracks.
block = design.getBlock()
banks = sorted((inst for inst in block.getInsts() if inst.getMaster().isBlock() and "beam_buffer" in inst.getName()),
               key=lambda inst: inst.getBBox().xMin())
west_half, east_half = banks[:4], banks[4:]
gap_west = max(inst.getBBox().xMax() for inst in west_half)
gap_east = min(inst.getBBox().xMin() for inst in east_half)
micron = block.getDbUnitsPerMicron()
reach = 40 * micron
band_top = min(inst.getBBox().yMin() for inst in banks)
core = block.getCoreArea()
blockage = odb.dbBlockage.create(block, gap_west - reach, core.yMin(), gap_east + reach, band_top)
blockage.setMaxDensity(40.0)
print(f"read side: at most 40% cells from x {(gap_west - reach) / micron:.1f} to {(gap_east + reach) / micron:.1f} um")

# Nothing in the read gap itself. The eight banks' read data come down the
# pin channels into the band, and a read register in the gap drew all of it
# up again: the second pass overflowed 400 gcells on M3 and M5 at its foot.
gap_blockage = odb.dbBlockage.create(block, gap_west, band_top, gap_east, core.yMax())
print(f"read gap: no cells from x {gap_west / micron:.1f} to {gap_east / micron:.1f} um above the band")

# The pass and relay registers hold still at their own edge while the rest is
# placed. A register on a feedthrough can slide along it without changing the
# wirelength, and the second pass left them up to 290 um from their pins. The
# skid registers of each relay slice join them, or the slice's output mux,
# pulled between a far source and its register, sat 100 um inside with the
# ready's load enable behind it (-195.7 ps at the global route).
held = port_registers.hold_at_edges(block, tcl("set feedthrough_west").split(), tcl("set feedthrough_east").split(),
                                    tcl("set feedthrough_west_cells").split(), tcl("set feedthrough_east_cells").split())

tcl("global_placement -timing_driven -density $place_density")

for inst in held:
    inst.setPlacementStatus("PLACED")

# The legalizer takes the gap's row ends, which hold tap cells, as rows under
# a blockage and fails its checks, so the gap stays empty by placement alone.
odb.dbBlockage.destroy(gap_blockage)

# chains by location, now that the flops have their places
scan_chains.stitch(design.getBlock(), int(tcl("set scan_chains")), int(tcl("set scan_max_length")),
                   tcl("set reports") + "/scan_chains.tsv")

tcl("estimate_parasitics -placement")
tcl("finish_stage 5_global_place")
