source flow/top/common.tcl
# STAGE picks the database: the placed top by default, or a routed stage
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "7_detail_place"}]
read_db $out/$stage.odb

set options {}
if {$stage eq "7_detail_place"} {
  # cells, partitions and pins; no wiring
  set hidden {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8 V9 Pad}
  set controls {Tracks/Pref Tracks/Non\ Pref Nets/Signal Nets/Clock}
} else {
  # signal and clock wiring on M2 to M7; the M8 and M9 mesh and the vias
  # would cover it
  set hidden {M8 M9 V1 V2 V3 V4 V5 V6 V7 V8 V9 Pad}
  set controls {Tracks/Pref Tracks/Non\ Pref Nets/Power Nets/Ground}
}
foreach layer $hidden {
  lappend options -display_option [list Layers/$layer false]
}
foreach control $controls {
  lappend options -display_option [list $control false]
}
save_image -resolution 0.25 {*}$options $reports/$stage.png
puts "image: $reports/$stage.png"
