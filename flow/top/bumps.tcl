# Bump array at the pitch in both directions, each row centred on the die
# across. The row over the region has VDD_CAL at both ends and VSS between
# them. The array is moved south until that row lies over the middle of the
# SRAMs, because the M8 and M9 straps are too resistive to carry an SRAM's
# current far from its pads sideways. The first row above the region has VSS
# at both ends, the nearest VSS to the SRAMs after the region row. Every row
# above the region holds as many VDD as VSS bumps, alternating so that
# neither rail has a column of its own. Returns {net x y} for each bump, in
# microns.
proc bump_map {} {
  global bump_pitch bump_pad
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set width [expr {double([$die dx]) / $dbu}]
  set height [expr {double([$die dy]) / $dbu}]

  set columns [expr {int(($width - $bump_pad) / $bump_pitch) + 1}]
  set columns [expr {$columns - $columns % 2}]
  set first [expr {($width - ($columns - 1) * $bump_pitch) / 2}]

  set sram_middles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_128x64"} {
      set box [$inst getBBox]
      lappend sram_middles [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    }
  }
  if {[llength $sram_middles] == 0} {
    error "no SRAM to place the region's bumps over"
  }
  set y [expr {max([tcl::mathfunc::max {*}$sram_middles], $bump_pad / 2)}]

  set bumps {}
  for {set column 0} {$column < $columns} {incr column} {
    set net [expr {$column == 0 || $column == $columns - 1 ? "VDD_CAL" : "VSS"}]
    lappend bumps [list $net [expr {$first + $column * $bump_pitch}] $y]
  }

  set row 0
  for {set y [expr {$y + $bump_pitch}]} {$y + $bump_pad / 2 <= $height} {set y [expr {$y + $bump_pitch}]} {
    set balance 0
    for {set column 0} {$column < $columns} {incr column} {
      set from_edge [expr {min($column, $columns - 1 - $column)}]
      set net [expr {($row + $from_edge) % 2 ? "VDD" : "VSS"}]
      incr balance [expr {$net eq "VDD" ? 1 : -1}]
      lappend bumps [list $net [expr {$first + $column * $bump_pitch}] $y]
    }
    if {$balance != 0} {
      error "bump row at y $y has unequal VDD and VSS bumps"
    }
    incr row
  }
  return $bumps
}
