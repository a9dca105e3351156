source flow/common.tcl
read_db $out/$::env(STAGE).odb
read_timing
setup_tools

# The kit's rules hold one extraction corner, which serves every timing
# corner, so a level hands over one SPEF.
set rules $kit/rcx_patterns.rules
set stream [open $rules]
set text [read $stream]
close $stream
if {![regexp {DensityRate\s+(\d+)} $text -> models] || $models != 1} {
  error "$rules does not hold exactly one extraction corner"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $::env(SPEF)
puts "parasitics: $::env(SPEF)"
