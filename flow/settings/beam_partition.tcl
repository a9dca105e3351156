# beam_partition settings by stage

# design
set design beam_partition
set sdc_modes {func shift}
set clock_port clk_core

# synthesis
# LVT comes first, so flops and clock buffers are LVT. SLVT stays below the
# specification's 25% of cells because ABC maps with the speed script, not the
# area script (which doubles the SLVT share).
set vt_list {L R SL}
set abc_delay_target 943
set clock_gate_min_flops 4

# clock tree
# registers for each leaf buffer or copy of a clock gate, and the H-tree's
# levels above them: four halvings give taps 18 um apart along the core
set clock_group 20
set clock_gate_master ICGx3_ASAP7_75t_SL
set clock_leaf_master BUFx8_ASAP7_75t_SL
set clock_tree_master BUFx12_ASAP7_75t_SL
set clock_tree_levels 4
set clock_tap_leaves 12
set clock_leaf_window 8

# floorplan
# Standard cells fill 53% of the core area that macros leave free. The aspect
# ratio follows the top's two columns and four rows, about 300 x 72 um.
set utilization 0.53
set aspect_ratio 4.2
set core_margin 1.08
# A channel takes the M4 pins of two facing SRAMs (278 signals): 8 um give
# about 380 vertical tracks on M3 and M5, and room for their hold buffers.
set macro_channel 8.0
set macro_read_gap 12.0
set macro_end_margin 15.0
set macro_halo 2.0
set alias_master fakeram7_128x64
set bank_master fakeram_256x64
set buffer_pattern *beam_buffer*
set west_pins {in_* pass_in_* relay_in_*}
set east_pins {out_* pass_out_* relay_out_*}
set north_pins {tbl_* cfg_* status_*}
set south_pins {rst_n test_mode scan_*}
set min_layer M2
set max_layer M6

# power grid
set power_pin_layer M6

# scan
set scan_chains 24
set scan_max_length 400

# placement
set place_density 0.65
# registers of the feedthroughs, held at their own edge
set feedthrough_west {pass_in_* relay_in_*}
set feedthrough_east {pass_out_* relay_out_*}
set feedthrough_west_cells {u_stream_relay.u_west_slice.*}
set feedthrough_east_cells {u_stream_relay.u_east_slice.*}
