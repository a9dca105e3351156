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
set partition_halo 0.0
set rx_pins {rx*}
set fh_pins {fh*}
set north_west_pins {axi_* ctrl_phase}
set north_pins {sym_strobe}
set south_corner_pins {rst_n test_mode scan_en}
set min_layer M2
set max_layer M7

# power grid
# M7 straps join the partitions' M6 pins and the channels' M2 rails. The
# M8 and M9 mesh is fed at bump sites every 50 um for each rail.
set partition_pin_layer M6
set bump_pitch 50.0
set strap_pitch_m7 5.4
set strap_width_m7 0.544
set mesh_width 1.6

# placement
set place_density 0.60
set clocking_x 12.0
set clocking_y 2.0
