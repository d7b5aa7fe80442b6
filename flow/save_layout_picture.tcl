# ===========================================================================
# save_layout_picture.tcl : layout picture with the clock tree highlighted
# ===========================================================================

read_db $::env(PICTURE_DB)

gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Instances/Physical/Fill cell" visible false

set width [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDX]]
set resolution [expr {$width / $::env(PICTURE_PIXELS)}]
save_image -resolution $resolution $::env(PICTURE_FILE)

# Clock nets and clock tree cells only
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Nets/Clock" visible true
gui::set_display_controls "Instances/*" visible false
gui::set_display_controls "Instances/StdCells/Clock tree/*" visible true
gui::set_display_controls "Instances/Macro" visible true
save_image -resolution $resolution $::env(PICTURE_CLOCK_FILE)
