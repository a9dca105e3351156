# Block abstract with each pin's layer opened around the pin
# write_abstract_lef covers each layer that the block uses, its pins too, and
# the top's router then reached six partition pins through that cover (18
# shorts). Each pin's layer is opened around the pin by the layer's spacing,
# and the rest stays covered (flow/pin_openings.py).
proc write_open_abstract {covered lef} {
  write_abstract_lef -bloat_occupied_layers $covered
  set tech [ord::get_db_tech]
  set unit [$tech getDbUnitsPerMicron]
  set rules {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      lappend rules --rule [$layer getName] [expr {double([$layer getWidth]) / $unit}] \
        [expr {double([$layer getSpacing]) / $unit}]
    }
  }
  puts [exec python3 flow/pin_openings.py $covered $lef {*}$rules]
}
