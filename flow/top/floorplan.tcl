source $::env(TIC_ROOT)/flow/common/libraries.tcl
source $::env(TIC_ROOT)/flow/top/settings.tcl
source $::env(TIC_ROOT)/flow/top/macros.tcl

read_cell_lef
read_macro_lef
read_cell_liberty SS
read_macro_liberty SS
read_verilog $::env(IN)
link_design tic_top
read_sdc $::env(TIC_ROOT)/constraints/tic_top/func.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.27

proc snap {value grid} {
  expr {round($value / $grid) * $grid}
}

proc microns {value} {
  global dbu
  expr {double($value) / $dbu}
}

# outline
# The die is the tile column with a strip and a keep-out of one macro halo on
# either side, the north band above it, and the always-on band and the region
# below. Every height is a whole number of rows, and the region ends on a VSS
# rail, an even row boundary.
set tiles [instances_of tic_tile]
set tile_master [[lindex $tiles 0] getMaster]
set tile_width [microns [$tile_master getWidth]]
set tile_height [microns [$tile_master getHeight]]
set tile_pitch [expr {ceil(($tile_height + $channel) / $row_height - 1e-6) * $row_height}]

set core_x0 $core_margin_x
set tile_x [expr {$core_x0 + [snap [expr {$west_strip + $macro_halo}] $site_width]}]
set core_x1 [expr {$tile_x + $tile_width + [snap [expr {$east_strip + $macro_halo}] $site_width]}]
set die_width [expr {$core_x1 + $core_margin_x}]

set core_y0 $core_margin_y
set region_top [expr {$core_y0 + [snap [expr {$region_height - $core_margin_y}] [expr {2 * $row_height}]]}]
set column_bottom [expr {$region_top + [snap $always_on_band $row_height]}]
set column_top [expr {$column_bottom + ([llength $tiles] - 1) * $tile_pitch + $tile_height}]
set core_y1 [expr {$column_top + [snap [expr {$north_band - $core_margin_y}] $row_height]}]
set die_height [expr {$core_y1 + $core_margin_y}]

puts [format "tile %.3f x %.3f um, channel %.3f um, die %.3f x %.3f um, ratio %.2f" \
  $tile_width $tile_height [expr {$tile_pitch - $tile_height}] $die_width $die_height \
  [expr {$die_height / $die_width}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform/openRoad/make_tracks.tcl

# tiles
# Tile 0 is at the north. Every tile is R0, since MY or R180 would swap its
# input and output edges.
set tile_rows {}
set index 0
foreach tile $tiles {
  set y [expr {$column_top - $tile_height - $index * $tile_pitch}]
  place_macro -macro_name [$tile getName] -location [list $tile_x $y] -orientation R0
  $tile setPlacementStatus LOCKED
  set box [$tile getBBox]
  lappend tile_rows [list [microns [$box yMin]] [microns [$box yMax]]]
  incr index
}

# SRAMs
# Both sit in the region's south corners with their pin edges facing the
# estimator between them: the west one mirrored, the east one as drawn.
lassign [instances_of fakeram7_128x64] west_sram east_sram
set sram_width [microns [[$east_sram getMaster] getWidth]]
place_macro -macro_name [$west_sram getName] -location [list $core_x0 $core_y0] -orientation MY
place_macro -macro_name [$east_sram getName] -location [list [expr {$core_x1 - $sram_width}] $core_y0] -orientation R0
$west_sram setPlacementStatus LOCKED
$east_sram setPlacementStatus LOCKED

# VDD_CAL region
# The region is a fence across the core at the south, and its group holds every
# instance under u_cal. The fence runs half a row past the VSS rail that ends
# the region, because pdngen can't repair the M2 channel that a fence ending on
# the rail leaves (PDN-0179). The row above the rail takes no cells.
set region [odb::dbRegion_create $block PD_CAL]
$region setRegionType EXCLUSIVE
set fence_top [expr {$region_top + $row_height / 2}]
odb::dbBox_create $region [expr {round($core_x0 * $dbu)}] [expr {round($core_y0 * $dbu)}] \
  [expr {round($core_x1 * $dbu)}] [expr {round($fence_top * $dbu)}]
set group [odb::dbGroup_create $region PD_CAL]
foreach inst [$block getInsts] {
  if {[string match u_cal/* [$inst getName]]} {
    $group addInst $inst
  }
}
puts "region PD_CAL up to [format %.3f $region_top] um, [llength [$group getInsts]] instances"

# pins
suppress_message PPL 70
proc spread {pins layer from to fixed side} {
  set pitch [expr {($to - $from) / [llength $pins]}]
  set position [expr {$from + $pitch / 2}]
  foreach pin $pins {
    if {$side eq "north"} {
      place_pin -pin_name $pin -layer $layer -location [list $position $fixed] -force_to_die_boundary
    } else {
      place_pin -pin_name $pin -layer $layer -location [list $fixed $position] -force_to_die_boundary
    }
    set position [expr {$position + $pitch}]
  }
}

proc bits {bus high low} {
  set names {}
  for {set bit $high} {$bit >= $low} {incr bit -1} {
    lappend names "$bus\[$bit\]"
  }
  return $names
}

# Position p enters beside tile p/4 on the west edge and leaves beside it on
# the east edge, position 4k at the north of its row as inside the tile.
set index 0
foreach row $tile_rows {
  lassign $row bottom top
  set west {}
  set east {}
  for {set position [expr {4 * $index + 3}]} {$position >= 4 * $index} {incr position -1} {
    set west [concat $west [bits adc_data [expr {10 * $position + 9}] [expr {10 * $position}]]]
    set east [concat $east [bits jtx_data [expr {12 * $position + 11}] [expr {12 * $position}]]]
  }
  spread $west $side_pin_layer $bottom $top 0 west
  spread $east $side_pin_layer $bottom $top $die_width east
  incr index
}

# the clock, the reset and the valid bits serve every row, so they sit in the middle channel
set middle [expr {[llength $tile_rows] / 2}]
set channel_bottom [lindex $tile_rows $middle 1]
set channel_top [lindex $tile_rows [expr {$middle - 1}] 0]
spread {adc_valid clk rst_n} $side_pin_layer $channel_bottom $channel_top 0 west
spread {jtx_valid} $side_pin_layer $channel_bottom $channel_top $die_width east

# Scan inputs go to the tiles' west edges and scan outputs come from their
# east edges, so the register interface takes the middle of the north edge.
# The region's chain takes the two ends, over the west and east strips that
# its wires follow south, and repair buffers those two wires once the chains
# are stitched.
set north [concat {scan_in[19]} scan_en [bits scan_in 18 0] cal_pgood]
foreach bterm [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]] {
  if {[string match s_axi_* $bterm]} {
    lappend north $bterm
  }
}
set north [concat $north [bits scan_out 18 0] {scan_out[19]}]
spread $north $north_pin_layer $core_x0 $core_x1 $die_height north

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "pin [$bterm getName] has no place on the outline"
  }
}

# taps
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

report_design_area
write_db $::env(OUT)
