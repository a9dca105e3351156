# xvfb-run openroad -gui -no_splash flow/image.tcl, with LEVEL, OUT and STAGE set
set failed [catch {
  source flow/common.tcl
  read_db $out/$::env(STAGE).odb

  # placement view: cells, macros and pins
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/M4" visible true
  gui::set_display_controls "Layers/M5" visible true
  gui::set_display_controls "Nets/Signal" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  set die [[ord::get_db_block] getDieArea]
  set area {}
  foreach value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
    lappend area [ord::dbu_to_microns $value]
  }
  save_image -area $area -width 2400 $reports/$::env(STAGE).png
} message]
if {$failed} {
  puts stderr $message
  exit 1
}
exit
