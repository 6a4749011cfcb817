read_db $::env(RESULTS_DIR)/$::env(STAGE_DB)
set die [[ord::get_db_block] getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]

# The top needs about 1,600 pixels of height before its standard cells are
# drawn (IMAGE_PIXELS). Supply nets are hidden so that the cells show.
set pixels [expr {[info exists ::env(IMAGE_PIXELS)] ? $::env(IMAGE_PIXELS) : 900}]
gui::set_display_controls "Instances/StdCells/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
save_image -area [list 0 0 $width $height] -resolution [expr {$height / double($pixels)}] \
  $::env(RESULTS_DIR)/[file rootname $::env(STAGE_DB)].png
