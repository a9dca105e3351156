# beam_partition, scan shift mode (ps, fF)

# clk_core
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# mode
# Shift mode holds the test mode input high.
set_case_analysis 1 [get_ports test_mode]
# Shift mode holds scan shift on.
set_case_analysis 1 [get_ports scan_en]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAMs have a typical view only, so they take 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# port budgets
# The same split as in the functional mode, 60% of the period outside.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]
set west_inputs [get_ports {in_* pass_in_* relay_in_data* relay_in_valid relay_in_last relay_in_user*}]
set east_inputs [get_ports {out_ready relay_out_ready}]
set north_inputs [get_ports {tbl_req tbl_write tbl_sel* tbl_addr* tbl_wdata* cfg_strobe cfg_bank cfg_state* cfg_symbol*}]
set south_inputs [get_ports {rst_n scan_in*}]

# samples and streams, west
set_input_delay {*}$outside -max 6000 $west_inputs
set_input_delay {*}$outside -min 0 $west_inputs
set_output_delay {*}$outside -max 6000 [get_ports relay_in_ready]
set_output_delay {*}$outside -min 0 [get_ports relay_in_ready]

# samples and streams, east
set_input_delay {*}$outside -max 6000 $east_inputs
set_input_delay {*}$outside -min 0 $east_inputs
set_output_delay {*}$outside -max 6000 [get_ports {out_data* out_valid out_last out_user* pass_out_* relay_out_data* relay_out_valid relay_out_last relay_out_user*}]
set_output_delay {*}$outside -min 0 [get_ports {out_data* out_valid out_last out_user* pass_out_* relay_out_data* relay_out_valid relay_out_last relay_out_user*}]

# tables, configuration and status, north
set_input_delay {*}$outside -max 6000 $north_inputs
set_input_delay {*}$outside -min 0 $north_inputs
set_output_delay {*}$outside -max 6000 [get_ports {tbl_ack tbl_err tbl_rdata* cfg_applied status_*}]
set_output_delay {*}$outside -min 0 [get_ports {tbl_ack tbl_err tbl_rdata* cfg_applied status_*}]

# reset and scan, south
set_input_delay {*}$outside -max 6000 $south_inputs
set_input_delay {*}$outside -min 0 $south_inputs
set_output_delay {*}$outside -max 6000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
