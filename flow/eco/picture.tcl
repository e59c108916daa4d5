read_db $::env(IN)

# window of 12 um around the new flop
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

# the ECO's cells
set new_cells [lmap inst [$block getInsts] {expr {[string match eco* [$inst getName]] ? $inst : [continue]}}]
if {$new_cells eq {}} {
  error "no eco cells in [$block getName]"
}
lappend new_cells $flop

# M8 and M9 straps would cover most of the window, so only M1 to M7 are drawn.
# One highlight's fill is lost under the wiring, so every new cell is put in
# both magenta groups (3 and 6) and named in white beside it.
gui::show {
  gui::set_display_controls {*} visible false
  foreach layer {M1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7} {
    gui::set_display_controls Layers/$layer visible true
  }
  gui::set_display_controls {Layers/M7} color {#e8a040c0}
  gui::set_display_controls {Nets/*} visible true
  gui::set_display_controls {Shape Types/*} visible true
  gui::set_display_controls {Instances/*} visible true
  gui::set_display_controls {Misc/Labels} visible true
  foreach inst $new_cells {
    gui::highlight_inst [$inst getName] 3
    gui::highlight_inst [$inst getName] 6

    # name on the side toward the window's middle
    set box [$inst getBBox]
    set middle [expr {double([$box yMin] + [$box yMax]) / 2 / $micron}]
    if {[$box xMin] > $x * $micron} {
      add_label -position [list [expr {double([$box xMin]) / $micron}] $middle] -anchor {right center} -color white -size 8 [$inst getName]
    } else {
      add_label -position [list [expr {double([$box xMax]) / $micron}] $middle] -anchor {left center} -color white -size 8 [$inst getName]
    }
  }
  save_image -area $area -width 600 [file normalize $::env(IMAGE)]
  exit
} false
