# placement picture of a level for the run records
source $::env(NBIS_VARS)
read_db $::env(NBIS_DB)

gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Shape Types/Pins" visible true
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Layers/met1" visible false
gui::set_display_controls "Layers/li1" visible false
gui::set_display_controls "Misc/Scale bar" visible true

set block [ord::get_db_block]
set width [expr {[[$block getDieArea] dx] / double([$block getDbUnitsPerMicron])}]
save_image -resolution [expr {$width / 900.0}] $::env(NBIS_IMAGE)
