foreach lef [split [string trim [read [open $::env(KIT_DIR)/lef.txt]]] \n] {
    read_lef $lef
}
read_def $::env(DEF_FILE)
gui::set_display_controls "Layers/TopMetal2" visible false
gui::set_display_controls "Nets/Power" visible true
save_image -width 1200 $::env(IMAGE_FILE)
