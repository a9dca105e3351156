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

# RTL
read_slang --top $design {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $design

# Unpacked arrays become plain registers before the memory passes can widen
# their words or pull flops into read ports.
memory_collect
memory_map

# Equal registers are not merged, so that each RTL register keeps a flop of
# its own name for the comparison with the RTL.
setattr -set keep 1 {t:$dff}

# coarse
synth -flatten -top $design -run :fine -noabc
opt_clean -purge

# fine, no adder map
synth -top $design -run fine: -noabc
opt -purge
setattr -unset keep t:*DFF*

# clock gates on enable registers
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

write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
