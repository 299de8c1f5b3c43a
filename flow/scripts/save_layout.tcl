# Placement picture of one database: cells, macros, pins and keep-outs, power hidden
read_db $::env(CSVP_LAYOUT_ODB)

gui::clear_highlights -1
gui::clear_selections
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Misc/Instances/Pins" visible true
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Scale bar" visible true

set box [[ord::get_db_block] getBBox]
set span [ord::dbu_to_microns [expr {max([$box getDX], [$box getDY])}]]
save_image -resolution [expr {$span / 2000.0}] $::env(CSVP_LAYOUT_PNG)
