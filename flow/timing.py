import os
import sys

import openroad

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import clock_balance
import port_registers
import scan_order

tech = openroad.Tech()
design = openroad.Design(tech)
tcl = design.evalTclString
tcl("source flow/common.tcl")
tcl("source flow/corners.tcl")
tcl("load_stage_corners 8_clock_tree")

# clock sinks
# The tree builder left some registers on a leaf up to 100 um away, whose
# clock slew then broke the limit after routing. The port registers' arrival
# sets the port budgets, and sign-off holds each within 5% of the period of
# their mean, which the tree builder alone missed by 35 ps.
block = design.getBlock()
tcl("set_wire_rc -clock -layer M5")
clock_balance.relocate_tree_buffers(block)
clock_balance.reattach_strays(block)
registers = port_registers.find(block)
balance_rows = clock_balance.Balancer(design, tcl).balance(list(registers))

# registers that only drive an output far from it, such as the relay's ready
# (700 ps outside, 88 ps short from 140 um away), go next to their pin with
# their port buffers; legalization and repair follow below
tcl("estimate_parasitics -placement")
port_registers.move_to_output_pins(
    block, registers, lambda port: float(tcl(f"get_property [get_ports {{{port}}}] slack_max")))
with open(tcl("set reports") + "/9_timing.port_clock.txt", "w") as stream:
    stream.write("round\tmean_ps\tfurthest_ps\toutside_20ps\n")
    for row in balance_rows:
        stream.write("%d\t%.1f\t%.1f\t%d\n" % row)

# chains in clock-leaf order, before hold repair sees them
scan_order.order_by_clock(design.getBlock(), int(tcl("set scan_chains")), tcl("set reports") + "/scan_chains.tsv")

tcl("""
# The chains' shift paths take hold repair in the same pass as the
# functional ones, so the scan enable is left free here. The shift mode's own
# SDC is timed at sign-off.
unset_case_analysis [get_ports scan_en]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# slew and capacitance on the tree's final loads
repair_design -verbose

# setup at the slow corner, then hold at both
# The margins cover the difference between this estimate and the routed
# parasitics, and the few picoseconds that flat timing reads worse than the
# partition alone.
repair_timing -setup -setup_margin 10 -verbose

# The SRAMs ask 50 ps of hold on every input, so hold repair may use the
# kit's delay cells, which the platform's dont-use list bars by name. HB4 is
# left out: at the slow corner it is three times as slow as at the fast one,
# and on shared nets it cost setup that repair could not win back.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R}]
repair_timing -hold -hold_margin 10 -max_buffer_percent 30 -verbose
repair_timing -setup -setup_margin 10 -verbose

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_slacks 9_timing
report_checks -path_delay max -group_path_count 10 -digits 1 -corner slow > $reports/9_timing.free_paths.txt

# the functional mode again for the stage's checks
set_case_analysis 0 [get_ports scan_en]
finish_stage 9_timing
""")
