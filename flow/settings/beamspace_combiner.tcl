# beamspace_combiner settings by stage

# design
set design beamspace_combiner
set sdc_modes {func shift}
set clock_port clk_core
set partition beam_partition
set abstract_dir build/beam_partition/abstract

# synthesis
set vt_list {L R SL}
set abc_delay_target 943
set clock_gate_min_flops 4
set planned_cells 14000

# floorplan
# Two columns of four partitions, row c for carrier c from the south, with
# polarization 0 in the west column. Channel widths in um, each at most the
# specification's 12 um. The row channels carry no logic of their own, only
# the partitions' north and south pins and the rails between rows. They are
# wide because every net that leaves a partition's north or south pin runs
# east-west in them until it can climb to M7: at 4.32 um the global route
# overflowed along them and spilled over the partitions. The north channel
# and the middle channel's north end carry the control registers' wiring
# between the columns, and both are as wide as their grids allow.
set west_channel 11.664
set middle_channel 11.664
set east_channel 11.664
set south_channel 8.64
set row_channel 10.8
set north_channel 11.88
set max_channel 12.0
# Rails on the die's edge lose their vias, so the rows stop two rows short.
set core_margin 0.54
# A rail on a partition's edge gets no via to the straps above, since the
# partition blocks M1 to M6 there, so the rows stop one row short of it.
set partition_halo 0.27
set rx_pins {rx*}
set fh_pins {fh*}
set north_west_pins {axi_* ctrl_phase}
set north_pins {sym_strobe}
set south_corner_pins {rst_n test_mode scan_en}
set min_layer M2
set max_layer M7

# power grid
# M7 straps join the partitions' M6 pins and the channels' M2 rails, one of
# each rail every 2.7 um, because the channels' cells reach them only along
# their M1 and M2 rails and through single-cut stacks. M8 and
# M9 form a dense mesh of 1.6 um straps, VDD and VSS alternating 1 um apart,
# under 16 um bump pads 50 um apart for each rail. The deck caps M8 and M9 at
# 2 um wide and wants 1 um between wide straps, and with the layers' sheet
# resistance of about 0.4 ohm the mesh's share of the metal sets most of the
# drop. A pad feeds every strap of its rail that lies under it, at
# bump_points points along each.
set partition_pin_layer M6
set strap_pitch_m7 2.7
set strap_width_m7 0.288
set m8_width 1.6
set m8_pitch 5.2
set m8_first 3.0
set m9_width 1.6
set m9_pitch 5.2
set bump_pitch 50.0
set bump_offset 12.5
set bump_pad 16.0
set bump_points 4

# drop analysis at the typical corner (0.7 V)
# A partition draws its SRAMs at the specification's estimates and its logic
# as report_power gave it on the partition after its clock tree (TT, the
# default activity), 60.8 mW.
set ir_supply_mv 700.0
set partition_large_srams 10
set partition_small_srams 1
set large_sram_mw 2.5
set small_sram_mw 1.5
set partition_logic_mw 60.8

# scan
# The top's own 16 chains follow the partitions' 192 on the scan ports.
set scan_chains 16
set scan_max_length 400
set scan_first_chain 192
# No chain ends on a reset register's first stage, a synchronizer, or on
# the clock divider, which takes the clock at the corner, about 500 ps
# before the mean, so that its scan output needed 34 hold buffers.
set scan_keep_off_end {reset_n_q divider_q}

# placement
# The channels hold about 16% of cells at global placement; a low target
# leaves room beside the control registers for the hold buffers of the
# crossings from the control clock (at 0.60 the north channel's west end
# reached 100% and legalization failed, DPL-0036).
set place_density 0.45
# Global placement blocks the channels that carry no unit of the top's
# logic (flow/top/fences.py). The joins take the east channel and, east of
# join_spill_x, the east ends of the channels above and below their row: a
# join's 620 um2 fills 78% of its 11.7 um stretch of the east channel alone.
set join_spill_x 430.0
# The south channel's clocking corner, east from the west channel's edge
set corner_keep_x 40.0
# Each carrier's symbol numbering, east from the west edge of each column in
# the channel above its row. All four carriers' 176 registers in the control
# stretch of the row channel below the north row overflowed 29 gcells at the
# west channel's corner (trial global route on the RTL of 15f5031).
set numbering_x 48.0
# Row channel r lies above row r. The control registers take the north
# channel's west half and the west ends, up to join_spill_x, of the row
# channels listed here. With the row channel below the north row alone, up
# to 459 nets crossed one line across it (x = 90 um, counted from their
# pins by flow/top/channel_demand.py) against 504 horizontal tracks, the
# global route's rounds against overflow sent about 650 nets round a
# partition, and the worst paths lost about 450 ps to those detours. With
# the row channel below it as well, the most was 293.
set control_rows {1 2}
set clocking_x 12.0
set clocking_y 2.0

# clock trees
# Trunk repeaters stand at most trunk_step um apart. The trunk, the feeds
# and the upper levels of the trees route on M6 and M7 (the global router
# keeps non-leaf clock nets to the clock layers) and are estimated as M7.
# Every core sink of both levels is padded to the partitions' register
# latency, their latest pin arrival plus partition_clock_latency, or to
# core_latency_target if that is later. partition_clock_latency is the
# partition's mean register insertion delay at SS, the figure that its SS
# view carries in its arcs, so that the top's timing agrees with flat
# timing; flow/top/common.tcl reads it from the log of the session that
# wrote the view (flow/abstract.tcl). A figure written here by hand stayed
# at the second pass's 316.5 ps while the signed-off partition's view
# carries 245.0 ps, and padded every top sink about 70 ps late. Register
# groups are taken by channel, group_span um of it at a time.
set ctrl_clock_pin {u_clock_control.u_clock_mux.u_and_or/Y}
set ctrl_mux_cell AO22x2_ASAP7_75t_R
set clock_layers M6-M7
set clock_wire_layer M7
set trunk_buffer BUFx16f_ASAP7_75t_SL
set pad_buffer BUFx2_ASAP7_75t_L
set leaf_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set leaf_cluster_size 20
set leaf_cluster_diameter 40
set group_span 100.0
set trunk_step 150.0
set core_latency_target 550.0
set ctrl_latency_target 400.0
set latency_tolerance 8.0

# timing repair after the tree
# The margins cover the step from placement parasitics to the routed ones.
# Setup repair works on the worst path alone (repair_tns_percent 0) while
# the top is far from closure: over its 4,000 failing endpoints it took
# about a second each and did not move the worst slack after the first 400.
set setup_margin 10.0
set hold_margin 15.0
set repair_tns_percent 0
set hold_buffer_percent 40
# The hold stages at FF leave alone the shared nets whose setup slack at SS
# is under setup_guard ps (flow/top/common.tcl). An HB4xp67 takes about
# 115 ps at SS.
set setup_guard 150.0

# global route
# Each extra round against overflow takes about a minute on the top. The
# first route only gives the design repair its wires, so it takes few.
set route_congestion_iterations 15
set route_first_iterations 3
