source flow/common.tcl
load_stage 2_floorplan

# supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid: M1 and M2 rails, M5 and M6 straps, pins on M6
define_pdn_grid -name core -voltage_domains CORE -pins $power_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAMs: their M4 pins join the M5 straps above them
define_pdn_grid -name sram -voltage_domains CORE -macro -orient {R0 MY} -halo "$macro_halo $macro_halo $macro_halo $macro_halo" -default
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# checks
check_power_grid -net VDD
check_power_grid -net VSS
finish_stage 3_power
