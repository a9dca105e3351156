# Netlist and placement-estimated SPEF of a placed database, for estimates before routing
set kit $env(KIT)
set out $env(CHECK_OUT)
file mkdir $out
read_db $env(DATABASE)

# physical cells carry no signal pin, as in sign-off's final netlist
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach term [$master getMTerms] {
      incr signals [expr {[$term getSigType] ni {POWER GROUND}}]
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
}
# An instance named like a net makes the SPEF's internal nodes (net:N) read as
# its pins in OpenSTA (Warning 1652), so such instances get a suffix here.
set block [ord::get_db_block]
set renamed 0
foreach inst [$block getInsts] {
  if {[$block findNet [$inst getName]] ne "NULL"} {
    $inst rename "[$inst getName]_cell"
    incr renamed
  }
}
puts "placed_netlist: $renamed instances renamed apart from their nets"
write_verilog -remove_cells $physical $out/final.v

# wires from placement, the same at both corners because ASAP7 has one set of RC rules
foreach vt {L R SL} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib]
  }
}
foreach file [lsort [glob $kit/lib/NLDM/fakeram*.lib]] {
  read_liberty $file
}
source $kit/setRC.tcl
estimate_parasitics -placement -spef_file $out/SS.spef
file copy -force $out/SS.spef $out/FF.spef
puts "placed_netlist: $out/final.v, $out/SS.spef, $out/FF.spef (placement estimate)"
