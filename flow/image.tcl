source flow/common.tcl
read_db $out/$::env(STAGE).odb

# cells, macros and pins; no tracks
set options {}
foreach control {Tracks/Pref Tracks/Non\ Pref} {
  lappend options -display_option [list $control false]
}
save_image -resolution 0.1 {*}$options $reports/$::env(STAGE).png
puts "image: $reports/$::env(STAGE).png"
