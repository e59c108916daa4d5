read_db $::env(IN)

# window of 12 um around the new flop, with the ECO's cells selected
set block [ord::get_db_block]
set flop [$block findInst {u_register_file.pgood_lost$_SDFFE_PN0P_}]
if {$flop eq "NULL"} {
  error "the new flop is not in [$block getName]"
}
set box [$flop getBBox]
set micron [$block getDbUnitsPerMicron]
set x [expr {double([$box xMin] + [$box xMax]) / 2 / $micron}]
set y [expr {double([$box yMin] + [$box yMax]) / 2 / $micron}]
set area [list [expr {$x - 6}] [expr {$y - 6}] [expr {$x + 6}] [expr {$y + 6}]]
set new_cells [lmap inst [$block getInsts] {expr {[string match eco* [$inst getName]] || $inst eq $flop ? [$inst getName] : [continue]}}]

# M8 and M9 straps would cover most of the window, so only M1 to M7 are drawn
gui::show "
  gui::set_display_controls {*} visible false
  foreach layer {M1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7} {
    gui::set_display_controls Layers/\$layer visible true
  }
  gui::set_display_controls {Layers/M7} color {#e8a040c0}
  gui::set_display_controls {Nets/*} visible true
  gui::set_display_controls {Shape Types/*} visible true
  gui::set_display_controls {Instances/*} visible true
  foreach name {$new_cells} {
    select -type Inst -name \$name -highlight 0
  }
  save_image -area {$area} -width 600 [file normalize $::env(IMAGE)]
  exit
" false
