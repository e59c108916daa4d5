read_db $::env(IN)

# signal and clock wiring of the routed tile, with supplies and fill hidden
gui::show "
  gui::set_display_controls {Instances/Physical/*} visible false
  gui::set_display_controls {Nets/Power} visible false
  gui::set_display_controls {Nets/Ground} visible false
  gui::set_display_controls {Layers/M1} visible false
  gui::fit
  save_image -width 800 [file normalize $::env(IMAGE)]
  exit
" false
