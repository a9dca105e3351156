source flow/top/common.tcl
read_db $out/7_detail_place.odb

# cells, partitions and pins; no wiring
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8 V9 Pad} {
  lappend options -display_option [list Layers/$layer false]
}
foreach control {Tracks/Pref Tracks/Non\ Pref Nets/Signal Nets/Clock} {
  lappend options -display_option [list $control false]
}
save_image -resolution 0.25 {*}$options $reports/7_detail_place.png
puts "image: $reports/7_detail_place.png"
