read_db $::env(IMAGE_ODB)

set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
# IMAGE_AREA (x0 y0 x1 y1 in um) shows a part of the die, with its signal wires
set wires false
if {[info exists ::env(IMAGE_AREA)] && $::env(IMAGE_AREA) ne ""} {
  set area $::env(IMAGE_AREA)
  set wires true
}

# finer than a row, or the viewer leaves the standard cells out
set resolution [expr {$wires ? 0.01 : 0.1}]

gui::clear_highlights -1
gui::clear_selections
gui::set_display_controls "Nets/Signal" visible $wires
gui::set_display_controls "Nets/Clock" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Scale bar" visible true
save_image -area $area -resolution $resolution $::env(IMAGE_FILE)
