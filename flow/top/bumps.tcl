# Bump array at the pitch in both directions, each row centred on the die.
# The row over the region has VDD_CAL at both ends, over the SRAMs, and VSS
# between them (VSS at the ends left 2.2% of drop on VDD_CAL at the SRAMs).
# Every row above it holds as many VDD as VSS bumps, alternating so that
# neither rail has a column of its own. Returns {net x y} for each bump, in
# microns.
proc bump_map {} {
  global bump_pitch bump_pad
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set width [expr {double([$die dx]) / $dbu}]
  set height [expr {double([$die dy]) / $dbu}]
  set fence [lindex [[$block findRegion PD_CAL] getBoundaries] 0]
  set region_top [expr {double([$fence yMax]) / $dbu}]

  set columns [expr {int(($width - $bump_pad) / $bump_pitch) + 1}]
  set columns [expr {$columns - $columns % 2}]
  set first [expr {($width - ($columns - 1) * $bump_pitch) / 2}]

  set bumps {}
  set y [expr {$region_top / 2}]
  for {set column 0} {$column < $columns} {incr column} {
    set net [expr {$column == 0 || $column == $columns - 1 ? "VDD_CAL" : "VSS"}]
    lappend bumps [list $net [expr {$first + $column * $bump_pitch}] $y]
  }

  set row 0
  for {set y [expr {$y + $bump_pitch}]} {$y + $bump_pad / 2 <= $height} {set y [expr {$y + $bump_pitch}]} {
    for {set column 0} {$column < $columns} {incr column} {
      set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
      lappend bumps [list $net [expr {$first + $column * $bump_pitch}] $y]
    }
    incr row
  }
  return $bumps
}
