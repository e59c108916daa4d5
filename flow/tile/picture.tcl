gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible false
gui::set_display_controls "Misc/Instances/*" visible false

# registers of each position in a colour of their own, which shows the four bands
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^g_position\\\[(\d)} [$inst getName] -> position]} {
    gui::highlight_inst [$inst getName] $position
  }
}

gui::fit
save_image -width 800 $::env(IMAGE)
