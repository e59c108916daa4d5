package require json

if {[info exists ::env(SETTINGS)]} {
  source $::env(SETTINGS)
} else {
  source [file join [file dirname [info script]] targets.tcl]
}

set failures 0

proc judge {passed item text} {
  global failures
  if {$passed} {
    puts "PASS $item: $text"
  } else {
    puts "FAIL $item: $text"
    incr failures
  }
}

# An item whose figure can't be computed fails, and says why.
proc measure {item script} {
  if {[catch {uplevel 1 $script} message]} {
    judge 0 $item "not computed, $message"
  }
}

proc input {variable} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    error "$variable names no file"
  }
  set path $::env($variable)
  if {![file isfile $path]} {
    error "$path does not exist"
  }
  return $path
}

proc microns {block value} {
  expr {double($value) / [$block getDbUnitsPerMicron]}
}

# Fill is CORE SPACER and taps are CORE WELLTAP in the kit's LEF. Cells are
# every other standard cell, and tiles are the tic_tile macros.
proc census {block} {
  set found [dict create block $block cells 0 placed 0 slvt 0 taps 0 fill 0 macros 0 other 0 tiles {} area 0.0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {$type eq "CORE_SPACER"} {
      dict incr found fill
      continue
    }
    if {[$master isBlock]} {
      if {[$master getName] eq "tic_tile"} {
        dict lappend found tiles $inst
      } elseif {[$inst isPlaced]} {
        dict incr found macros
      }
    } elseif {$type eq "CORE_WELLTAP"} {
      dict incr found taps
    } elseif {[$master isCore]} {
      dict incr found cells
      if {[$inst isPlaced]} {
        dict incr found placed
      }
      if {[string match *_SL [$master getName]]} {
        dict incr found slvt
      }
    } else {
      dict incr found other
      continue
    }
    set area [expr {[microns $block [$master getWidth]] * [microns $block [$master getHeight]]}]
    dict set found area [expr {[dict get $found area] + $area}]
  }
  return $found
}

# databases
set levels [dict create]
foreach {level variable} {tic_tile TILE_DB tic_top TOP_DB} {
  if {[catch {
    set path [input $variable]
    set block [[[odb::read_db [odb::dbDatabase_create] $path] getChip] getBlock]
    if {[$block getName] ne $level} {
      error "$path holds [$block getName], not $level"
    }
    dict set levels $level [census $block]
  } message]} {
    dict set levels $level [dict create error $message]
  }
}

proc level {name} {
  global levels
  set found [dict get $levels $name]
  if {[dict exists $found error]} {
    error [dict get $found error]
  }
  return $found
}

# SLVT share
foreach name {tic_tile tic_top} {
  measure slvt/$name {
    set found [level $name]
    set cells [dict get $found cells]
    if {$cells == 0} {
      error "$name holds no standard cells"
    }
    set share [expr {double([dict get $found slvt]) / $cells}]
    judge [expr {$share <= $slvt_share}] slvt/$name [format "%.2f%% SLVT, %d of %d standard cells (taps and fill not counted), at most %.0f%%" \
      [expr {100 * $share}] [dict get $found slvt] $cells [expr {100 * $slvt_share}]]
  }
}

# The floorplan check's measure: standard cells, taps and macros over the core.
# Fill is left out, since the final database is filled.
measure utilization {
  set found [level tic_tile]
  set block [dict get $found block]
  set core [$block getCoreArea]
  set core_area [expr {[microns $block [$core dx]] * [microns $block [$core dy]]}]
  set used [expr {[dict get $found area] / $core_area}]
  judge [expr {$used >= $tile_utilization}] utilization [format "%.2f%% of %.1f um2 of core (standard cells and taps, fill not counted), at least %.0f%%" \
    [expr {100 * $used}] $core_area [expr {100 * $tile_utilization}]]
}

measure channels {
  set found [level tic_top]
  set block [dict get $found block]
  set column [lsort -integer -decreasing -index 0 [lmap tile [dict get $found tiles] {
    list [[$tile getBBox] yMin] $tile
  }]]
  if {[llength $column] < 2} {
    error "the top holds [llength $column] tic_tile instances"
  }
  set gaps {}
  set wide {}
  for {set index 1} {$index < [llength $column]} {incr index} {
    set upper [lindex $column [expr {$index - 1}] 1]
    set lower [lindex $column $index 1]
    set gap [microns $block [expr {[[$upper getBBox] yMin] - [[$lower getBBox] yMax]}]]
    lappend gaps $gap
    if {$gap < 0 || $gap > $channel_limit} {
      lappend wide [format "%.2f um below [$upper getName]" $gap]
    }
  }
  set gaps [lsort -real $gaps]
  judge [expr {[llength $wide] == 0}] channels [format "%d channels of %.2f to %.2f um, at most %.1f um%s" \
    [llength $gaps] [lindex $gaps 0] [lindex $gaps end] $channel_limit [expr {[llength $wide] ? ", outside: [join $wide {, }]" : ""}]]
}

measure aspect {
  set block [dict get [level tic_top] block]
  set die [$block getDieArea]
  set width [microns $block [$die dx]]
  set height [microns $block [$die dy]]
  set ratio [expr {$height / $width}]
  judge [expr {$ratio >= $aspect_min && $ratio <= $aspect_max}] aspect [format "%.3f, die %.1f um high and %.1f um wide, about 3:1 taken as %.2f to %.2f" \
    $ratio $height $width $aspect_min $aspect_max]
}

# Each tile copy counts with the cells of the tile's own database, in place of
# its macro instance.
measure instances {
  set top [level tic_top]
  set tile [level tic_tile]
  set copies [llength [dict get $top tiles]]
  set total [expr {[dict get $top placed] + [dict get $top macros] + $copies * [dict get $tile placed]}]
  set low [expr {round($instance_target * (1 - $instance_tolerance))}]
  set high [expr {round($instance_target * (1 + $instance_tolerance))}]
  set text [format "%d placed, top %d cells and %d macros, %d tiles of %d cells, fill not counted and taps apart (%d on the top, %d in each tile); about %d taken as %d to %d" \
    $total [dict get $top placed] [dict get $top macros] $copies [dict get $tile placed] \
    [dict get $top taps] [dict get $tile taps] $instance_target $low $high]
  foreach name {tic_top tic_tile} {
    set unplaced [expr {[dict get [level $name] cells] - [dict get [level $name] placed]}]
    if {$unplaced} {
      append text ", $unplaced unplaced cells of $name not counted"
    }
  }
  judge [expr {$total >= $low && $total <= $high}] instances $text
}

# static drop
proc drop_share {variable name net} {
  set path [input $variable]
  set stream [open $path]
  set text [read $stream]
  close $stream
  if {[catch {json::json2dict $text} report]} {
    error "$path is not JSON ($report)"
  }
  # a release built from the top under another configuration names it here
  if {$name eq "tic_top" && [info exists ::env(TOP_REPORT_NAME)]} {
    set name $::env(TOP_REPORT_NAME)
  }
  if {![dict exists $report name] || [dict get $report name] ne $name} {
    error "$path is not a sign-off report of $name"
  }
  if {![dict exists $report checks ir items]} {
    error "$path has no items of the ir check"
  }
  foreach item [dict get $report checks ir items] {
    if {[dict exists $item name] && [dict get $item name] eq "drop/$net"} {
      if {![dict exists $item status] || ![dict exists $item text]} {
        error "drop/$net in $path has no status or text"
      }
      set text [dict get $item text]
      if {[dict get $item status] ni {pass fail}} {
        error "drop/$net was not measured in $path ($text)"
      }
      if {![regexp {^([0-9.eE+-]+) % } $text -> share] || ![string is double -strict $share]} {
        error "drop/$net in $path reads \"$text\", which gives no percentage"
      }
      return $share
    }
  }
  error "$path has no item drop/$net in the ir check"
}

set reports {tic_tile TILE_REPORT tic_top TOP_REPORT}
foreach {net names} {VDD {tic_tile tic_top} VDD_CAL {tic_top} VSS {tic_tile tic_top}} {
  measure ir/$net {
    set shares {}
    set parts {}
    set missing {}
    foreach name $names {
      if {[catch {drop_share [dict get $reports $name] $name $net} share]} {
        lappend missing $share
        continue
      }
      lappend shares $share
      lappend parts [format "%s %.3f%%" [string range $name 4 end] $share]
    }
    if {[llength $missing]} {
      error [join $missing "; "]
    }
    set combined [expr {[tcl::mathop::+ {*}$shares] * $workload_scale}]
    set text [format "%.2f%% at %.2f times the workload, (%s) x %.2f" \
      $combined $workload_scale [join $parts " + "] $workload_scale]
    if {$net eq "VSS"} {
      puts "INFO ir/$net: $text, for information, since the target names VDD and VDD_CAL"
    } else {
      judge [expr {$combined <= $ir_drop_limit}] ir/$net [format "%s, at most %.1f%%" $text $ir_drop_limit]
    }
  }
}

puts [expr {$failures ? "TARGETS FAIL: $failures failed" : "TARGETS PASS"}]
exit [expr {$failures ? 1 : 0}]
