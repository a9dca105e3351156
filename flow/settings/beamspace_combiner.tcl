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
# the partitions' north and south pins and the rails between rows.
set west_channel 10.8
set middle_channel 8.64
set east_channel 11.664
set south_channel 8.64
set row_channel 4.32
set north_channel 10.8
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
# M7 straps join the partitions' M6 pins and the channels' M2 rails. Each
# rail has an M9 strap every bump pitch, centred on its bump column, and an
# M8 strap every m8_pitch. M9 is 10 um wide because its sheet resistance
# (0.4 ohm) sets most of the drop, and M8 stays at the layer's 2 um limit.
set partition_pin_layer M6
set strap_pitch_m7 5.4
set strap_width_m7 0.544
set m8_width 2.0
set m8_pitch 10.0
set m8_first 3.0
set m9_width 10.0
set bump_pitch 50.0
set bump_offset 12.5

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
set scan_keep_off_end {reset_n_q}

# placement
set place_density 0.60
set clocking_x 12.0
set clocking_y 2.0

# clock trees
# Trunk repeaters stand at most trunk_step um apart. Every core sink of both
# levels is padded to one latency, core_latency_target or the latest natural
# arrival if that is later. A partition's registers sit
# partition_clock_latency behind its clock pin, and that must be the
# insertion delay that its views carry in their arcs, so that the top's
# timing agrees with flat timing. Views written with an ideal clock carry
# none, hence 0 here. Register groups are taken by channel, with
# group_margin um of slack at the channel's edge.
set ctrl_clock_pin {u_clock_control.u_clock_mux.u_and_or/Y}
set trunk_buffer BUFx16f_ASAP7_75t_SL
set pin_buffer BUFx24_ASAP7_75t_SL
set pad_buffer BUFx2_ASAP7_75t_L
set leaf_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set leaf_cluster_size 20
set leaf_cluster_diameter 40
set trunk_step 100.0
set group_margin 2.0
set core_latency_target 550.0
set ctrl_latency_target 400.0
set latency_tolerance 8.0
set partition_clock_latency 0.0

# timing repair after the tree
# The margins cover the step from placement parasitics to the routed ones.
set setup_margin 10.0
set hold_margin 15.0
