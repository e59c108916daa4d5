source $::env(TIC_ROOT)/flow/common/libraries.tcl
source $::env(TIC_ROOT)/flow/common/scan.tcl
source $::env(TIC_ROOT)/flow/tile/settings.tcl

read_cell_lef
read_cell_liberty SS
read_verilog $::env(IN)
link_design tic_tile

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# cell area, with every flop counted as its scan twin
set cell_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [$db findMaster $twin]
    incr flops
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
}
set core_area [expr {$cell_area * $growth / $utilization}]

# outline
# With the die of the top at n h + B high and w + S wide, a ratio a gives
# w = (n h + B) / a - S, so w h = core area is a quadratic in h.
set quadratic [expr {double($top_tiles) / $top_aspect}]
set linear [expr {$top_bands_height / $top_aspect - $top_strips_width}]
set core_height [expr {(-$linear + sqrt($linear * $linear + 4 * $quadratic * $core_area)) / (2 * $quadratic)}]

set row_pair 0.54
set site_width 0.054
set core_height [expr {round($core_height / $row_pair) * $row_pair}]
set core_width [expr {ceil($core_area / $core_height / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]

puts [format "cells %.1f um2 with %d scan flops, core %.1f um2, die %.3f x %.3f um" \
  $cell_area $flops $core_area $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
source $platform/openRoad/make_tracks.tcl

# pins
suppress_message PPL 70

proc lane {bus index width} {
  set bits {}
  for {set bit [expr {($index + 1) * $width - 1}]} {$bit >= $index * $width} {incr bit -1} {
    lappend bits "$bus\[$bit\]"
  }
  return $bits
}

proc spread {pins x top bottom} {
  global pin_layer
  set pitch [expr {($top - $bottom) / [llength $pins]}]
  set y [expr {$top - $pitch / 2}]
  foreach pin $pins {
    place_pin -pin_name $pin -layer $pin_layer -location [list $x $y] -force_to_die_boundary
    set y [expr {$y - $pitch}]
  }
}

# Position j of the tile is a band from west to east, band 0 at the north, and
# lane j + 2 of in_data and lane j of out_data sit at its height. The halo lanes
# from the neighbouring tiles go to the north and south ends, and the clock, the
# reset and the coefficient bus, which serve all four bands, meet in the middle.
set west [list \
  [concat [lane in_data 0 10] [lane in_data 1 10] [lane in_data 2 10] {scan_in[0]}] \
  [concat [lane in_data 3 10] in_valid in_bank cb_valid cb_bank [lane cb_slice 0 4] [lane cb_index 0 3] \
    [lrange [lane cb_data 0 16] 0 7] rst_n] \
  [concat clk scan_en [lrange [lane cb_data 0 16] 8 end] [lane slice_group 0 2] [lane in_data 4 10]] \
  [concat {scan_in[1]} [lane in_data 5 10] [lane in_data 6 10] [lane in_data 7 10]]]
set east [list \
  [concat {scan_out[0]} [lane out_data 0 12]] \
  [concat [lane out_data 1 12] out_valid] \
  [lane out_data 2 12] \
  [concat [lane out_data 3 12] {scan_out[1]}]]

set band_height [expr {$die_height / 4}]
for {set band 0} {$band < 4} {incr band} {
  set top [expr {$die_height - $band * $band_height}]
  spread [lindex $west $band] 0 $top [expr {$top - $band_height}]
  spread [lindex $east $band] $die_width $top [expr {$top - $band_height}]
}

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "pin [$bterm getName] has no place on the outline"
  }
}

# taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

report_design_area
write_db $::env(OUT)
