# beam_partition, functional mode (ps, fF)

# clk_core
create_clock -name clk_core -period 943 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# mode
# Functional mode holds the test mode input low.
set_case_analysis 0 [get_ports test_mode]
# Functional mode holds scan shift off.
set_case_analysis 0 [get_ports scan_en]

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
# Every port meets a flop near its pin, and a path between levels runs from
# one flop to one flop across a channel. Each side gets 60% of the period as
# its outside delay (566 ps), so each keeps 377 ps inside, and the channel
# wire has 943 - 2 * 377 = 189 ps.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]
set west_inputs [get_ports {in_* pass_in_* relay_in_data* relay_in_valid relay_in_last relay_in_user*}]
set east_inputs [get_ports {out_ready relay_out_ready}]
set north_inputs [get_ports {tbl_req tbl_write tbl_sel* tbl_addr* tbl_wdata* cfg_strobe cfg_bank cfg_state* cfg_symbol*}]
set south_inputs [get_ports {rst_n scan_in*}]

# The driving side of every input is a flop behind its port buffer, at least
# 30 ps from the clock's mean arrival even at the fast corner, and each output
# keeps its data that long in turn (a minimum output delay of -30 ps). With a
# minimum of 0, hold repair put a delay cell on all 680 west inputs, and the
# west end could no longer be legalized.
set hold_outside 30

# samples and streams, west
set_input_delay {*}$outside -max 566 $west_inputs
set_input_delay {*}$outside -min $hold_outside $west_inputs
# A ready output leaves straight from a flop, so it needs far less than 377 ps
# inside and gives the receiving side's ready input the rest (see east).
set_output_delay {*}$outside -max 700 [get_ports relay_in_ready]
set_output_delay {*}$outside -min -$hold_outside [get_ports relay_in_ready]

# samples and streams, east
# The ready inputs load every register of an output slice, so they get 543 ps
# inside. Their driver is a flop at most 243 ps from its pin (700 ps output
# delay above), which leaves 157 ps for the channel.
set_input_delay {*}$outside -max 400 $east_inputs
set_input_delay {*}$outside -min $hold_outside $east_inputs
set_output_delay {*}$outside -max 566 [get_ports {out_data* out_valid out_last out_user* pass_out_* relay_out_data* relay_out_valid relay_out_last relay_out_user*}]
set_output_delay {*}$outside -min -$hold_outside [get_ports {out_data* out_valid out_last out_user* pass_out_* relay_out_data* relay_out_valid relay_out_last relay_out_user*}]

# tables, configuration and status, north
set_input_delay {*}$outside -max 566 $north_inputs
set_input_delay {*}$outside -min $hold_outside $north_inputs
set_output_delay {*}$outside -max 566 [get_ports {tbl_ack tbl_err tbl_rdata* cfg_applied status_*}]
set_output_delay {*}$outside -min -$hold_outside [get_ports {tbl_ack tbl_err tbl_rdata* cfg_applied status_*}]

# reset and scan, south
set_input_delay {*}$outside -max 566 $south_inputs
set_input_delay {*}$outside -min $hold_outside $south_inputs
set_output_delay {*}$outside -max 566 [get_ports scan_out*]
set_output_delay {*}$outside -min -$hold_outside [get_ports scan_out*]
