# beamspace_combiner, functional mode (ps, fF)

# clk_core
create_clock -name clk_core -period 943 [get_ports clk_core]

# clk_ctrl
# The divided clock is defined on the bypass mux after the divider register,
# not on the register itself, so that the tree builder can take it.
create_generated_clock -name clk_ctrl -source [get_ports clk_core] -divide_by 2 \
  [get_pins {u_clock_control.u_clock_mux.u_and_or/Y}]

set_clock_uncertainty -setup 30 [get_clocks {clk_core clk_ctrl}]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_ctrl}]

# mode
# Test mode off, so the bypass mux passes the divided clock.
set_case_analysis 0 [get_ports test_mode]
# Scan enable off, so every scan flop captures its functional input.
set_case_analysis 0 [get_ports scan_en]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# port budgets
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set control_outside [at_mean_arrival clk_ctrl]

# samples, west
set_input_delay {*}$core_outside -max 380 [get_ports rx*]
set_input_delay {*}$core_outside -min 0 [get_ports rx*]

# fronthaul, east
set fronthaul_outputs [get_ports {fh*_data* fh*_valid fh*_last fh*_user*}]
set_input_delay {*}$core_outside -max 425 [get_ports fh*_ready]
set_input_delay {*}$core_outside -min 0 [get_ports fh*_ready]
set_output_delay {*}$core_outside -max 425 $fronthaul_outputs
set_output_delay {*}$core_outside -min 0 $fronthaul_outputs

# AXI4-Lite, north
set axi_inputs [get_ports {axi_aresetn axi_awaddr* axi_awvalid axi_wdata* axi_wstrb* axi_wvalid
  axi_bready axi_araddr* axi_arvalid axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bresp* axi_bvalid axi_arready axi_rdata*
  axi_rresp* axi_rvalid}]
set_input_delay {*}$control_outside -max 945 $axi_inputs
set_input_delay {*}$control_outside -min 0 $axi_inputs
set_output_delay {*}$control_outside -max 945 $axi_outputs
set_output_delay {*}$control_outside -min 0 $axi_outputs

# symbol strobe and control phase, north
set_input_delay {*}$core_outside -max 330 [get_ports sym_strobe]
set_input_delay {*}$core_outside -min 0 [get_ports sym_strobe]
set_output_delay {*}$core_outside -max 425 [get_ports ctrl_phase]
set_output_delay {*}$core_outside -min 0 [get_ports ctrl_phase]

# reset and scan, south
# The specification gives these ports no budget, so they take half the period.
set_input_delay {*}$core_outside -max 472 [get_ports {rst_n scan_in*}]
set_input_delay {*}$core_outside -min 0 [get_ports {rst_n scan_in*}]
set_output_delay {*}$core_outside -max 472 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]
