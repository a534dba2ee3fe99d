source flow/load.tcl
read_libraries
read_db $::env(PICTURE_ODB)

# PLACEMENT VIEW
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Layers/TopMetal1" visible false
gui::set_display_controls "Layers/TopMetal2" visible false
gui::set_display_controls "Layers/Metal5" visible false
gui::save_image -width 900 $::env(PICTURE_PNG)
exit
