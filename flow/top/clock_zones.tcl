# Clock zones of the top: a side (west or east of the tile column's middle)
# of the north band, of each tile row with half of each channel next to it,
# of the always-on band and of the region. Distances are in microns.

# {rows {{name bottom top} ...} west_x east_x middle region_top column_bottom column_top}
proc zone_geometry {} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set tiles [instances_of tic_tile]
  set boxes [lsort -real -decreasing -index 1 [lmap tile $tiles {
    set box [$tile getBBox]
    list [expr {[$box yMin] / $dbu}] [expr {[$box yMax] / $dbu}] [expr {[$box xMin] / $dbu}] [expr {[$box xMax] / $dbu}]
  }]]
  set column_top [lindex $boxes 0 1]
  set column_bottom [lindex $boxes end 0]
  # each row reaches halfway into the channels beside it
  set rows {}
  set count [llength $boxes]
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $boxes $index] bottom top
    if {$index > 0} {
      set top [expr {($top + [lindex $boxes [expr {$index - 1}] 0]) / 2}]
    }
    if {$index < $count - 1} {
      set bottom [expr {($bottom + [lindex $boxes [expr {$index + 1}] 1]) / 2}]
    }
    lappend rows [list row$index $bottom $top]
  }
  set core [$block getCoreArea]
  set fence [lindex [[$block findRegion PD_CAL] getBoundaries] 0]
  set region_top [expr {[$fence yMax] / $dbu}]
  set core_top [expr {[$core yMax] / $dbu}]
  set core_bottom [expr {[$core yMin] / $dbu}]
  set rows [concat [list [list north $column_top $core_top]] $rows \
    [list [list ao $region_top $column_bottom] [list region $core_bottom $region_top]]]
  dict create rows $rows \
    west_x [expr {[$core xMin] / $dbu + 3.0}] \
    east_x [expr {[$core xMax] / $dbu - 5.0}] \
    middle [expr {([lindex $boxes 0 2] + [lindex $boxes 0 3]) / 2}] \
    core_top $core_top
}

proc row_at {geometry y} {
  foreach row [dict get $geometry rows] {
    lassign $row name bottom top
    if {$y >= $bottom && $y < $top} {
      return $name
    }
  }
  lassign [lindex [dict get $geometry rows] 0] name bottom top
  if {$y >= $top} {
    return $name
  }
  return [lindex [dict get $geometry rows] end 0]
}

proc zone_of {geometry x y} {
  set side [expr {$x < [dict get $geometry middle] ? "west" : "east"}]
  return ${side}_[row_at $geometry $y]
}

# north to south, the west side's zones first
proc zone_order {geometry} {
  set zones {}
  foreach side {west east} {
    foreach row [dict get $geometry rows] {
      lappend zones ${side}_[lindex $row 0]
    }
  }
  return $zones
}

proc zone_y {geometry zone} {
  regexp {^[a-z]+_(.*)$} $zone -> name
  foreach row [dict get $geometry rows] {
    lassign $row row_name bottom top
    if {$row_name eq $name} {
      return [expr {($bottom + $top) / 2}]
    }
  }
  error "no zone $zone"
}

proc spine_x {geometry side} {
  dict get $geometry ${side}_x
}

# a root buffer inside the core next to its port
proc root_place {geometry x y} {
  set west [dict get $geometry west_x]
  set east [dict get $geometry east_x]
  set top [expr {[dict get $geometry core_top] - 3.0}]
  list [expr {min(max($x, $west), $east)}] [expr {min($y, $top)}]
}
