read_db $::env(IN)

# window of 10 um on the tile's east or west edge, at mid-height
set edge [expr {[info exists ::env(EDGE)] ? $::env(EDGE) : "east"}]
if {$edge ni {east west}} {
  error "EDGE must be east or west, not $edge"
}
set block [ord::get_db_block]
set tile [$block findInst u_tile7]
if {$tile eq "NULL"} {
  error "u_tile7 not found in [$block getName]"
}
set box [$tile getBBox]
set micron [$block getDbUnitsPerMicron]
set x [expr {double($edge eq "east" ? [$box xMax] : [$box xMin]) / $micron}]
set y [expr {double([$box yMin] + [$box yMax]) / 2 / $micron}]
set area [list [expr {$x - 5}] [expr {$y - 5}] [expr {$x + 5}] [expr {$y + 5}]]

# M8 and M9 are hidden because their 2 um straps cover two thirds of the
# window, and M1 to keep the cells quiet. M7 is recoloured, as the viewer
# draws it in nearly the same red as M5.
gui::show "
  gui::set_display_controls {*} visible false
  foreach layer {M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7} {
    gui::set_display_controls Layers/\$layer visible true
  }
  gui::set_display_controls {Layers/M7} color {#e8a040c0}
  gui::set_display_controls {Nets/*} visible true
  gui::set_display_controls {Shape Types/*} visible true
  gui::set_display_controls {Instances/*} visible true
  gui::set_display_controls {Misc/Instances/Pins} visible true
  save_image -area {$area} -width 600 [file normalize $::env(IMAGE)]
  exit
" false
