yosys -import
source flow/settings/$::env(LEVEL).tcl
set kit $::env(KIT)/lib/NLDM
set out $::env(OUT)
set reports $out/reports

# slow corner Liberty
set liberty {}
foreach vt $vt_list {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    lappend liberty {*}[glob $kit/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib]
  }
}
set macro_liberty [glob $kit/fakeram*.lib]
set flop_liberty [glob $kit/asap7sc7p5t_SEQ_[lindex $vt_list 0]VT_SS_nldm_*.lib]

# kit rules plus DFFHQx4, which has no scan twin
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL* DFFASRHQN*}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
set liberty_args {}
foreach file $liberty {
  lappend liberty_args -liberty $file
}

# cells and macros as black boxes
read_liberty -overwrite -setattr liberty_cell -lib {*}$liberty {*}$macro_liberty

# RTL with the partition as a black box
# The partition's sources are parsed for its ports only.
read_slang --top $design --blackboxed-module $partition {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $design

# coarse
synth -flatten -top $design -run :fine -noabc
opt_clean -purge

# fine, no adder map
synth -top $design -run fine: -noabc
opt -purge

# clock gates on enable registers
# The joins' load enables follow fh_ready in the same cycle. A gate's clock
# arrives before the mean and the gate has a setup of its own, which left
# those enables about 150 ps, so the joins' flops (found by the nets they
# drive) take their enables back as multiplexers and stay off the gates.
dffunmap -ce-only w:u_join_c* w:fh* %u {%ci1:+[Q]} t:*DFF* %i
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size $clock_gate_min_flops

# register names from their nets
splitnets
yosys rename -wire t:*DFF*

# flops to DFFHQN
dfflibmap -liberty $flop_liberty {*}$dont_use_args
opt
setundef -zero

# logic
set constraints $out/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_L"
puts $file "set_load 3.898"
close $file
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$liberty_args {*}$dont_use_args \
  -constr $constraints -D $abc_delay_target

# clean netlist
splitnets
opt_clean -purge
hilomap -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

# reports
tee -o $reports/1_synth.check.txt check
set macro_args {}
foreach file $macro_liberty {
  lappend macro_args -liberty $file
}
tee -o $reports/1_synth.stat.txt stat {*}$liberty_args {*}$macro_args
check -assert -mapped

# own cells, without the partitions
proc count_cells {selection} {
  global out
  select -write $out/selection.txt {*}$selection
  set file [open $out/selection.txt]
  set names [string trim [read $file]]
  close $file
  file delete $out/selection.txt
  return [expr {$names eq "" ? 0 : [llength [split $names \n]]}]
}
set partitions [count_cells t:$partition]
set own [count_cells "t:* t:$partition %d"]
set file [open $reports/1_synth.cells.txt w]
puts $file "partitions $partitions"
puts $file "own_cells $own"
puts $file "planned_own_cells $planned_cells"
close $file
if {$partitions != 8} {
  error "synthesis: expected 8 instances of $partition, found $partitions"
}

write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
