# beamspace_combiner, scan shift mode (ps, fF)

# clk_core
# The bypass mux passes clk_core itself to the control registers, so there
# is no divided clock in this mode.
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# mode
# Test mode on, so the bypass mux passes clk_core to the control registers.
set_case_analysis 1 [get_ports test_mode]
# Scan enable on, so every scan flop shifts from its scan input.
set_case_analysis 1 [get_ports scan_en]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# port budgets
# Every port keeps the functional split at the scan period, 60% outside.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]
set inputs [get_ports {rx* fh*_ready axi_aresetn axi_awaddr* axi_awvalid axi_wdata* axi_wstrb*
  axi_wvalid axi_bready axi_araddr* axi_arvalid axi_rready sym_strobe rst_n scan_in*}]
set outputs [get_ports {fh*_data* fh*_valid fh*_last fh*_user* axi_awready axi_wready axi_bresp*
  axi_bvalid axi_arready axi_rdata* axi_rresp* axi_rvalid ctrl_phase scan_out*}]
set_input_delay {*}$outside -max 6000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 6000 $outputs
set_output_delay {*}$outside -min 0 $outputs
