# drt::check_drc over the whole die, round the ECO's routed nets. The checker
# flags spots that sign-off and the deck pass, at the edges of its tiles of
# seven gcells: on the routed tile of release 1.6, 354 markers with the
# database's gcells of 0.57 um, 51 with gcells of 12/7 um and 7 with 15/7 um,
# and none that two of those grids share. Each check therefore runs with
# gcells of 12/7 and 15/7 um, and a marker counts only if both find it.
# Windows round the routed nets, used before, missed the 19 corner-spacing
# markers of the post-route stage on the build of e81c7a5, which sign-off
# found. First run: IN is the spliced database; its markers and the window
# (the die) are written. Second run: IN is the released database, WINDOWS and
# COMPARE name the first run's files, and the markers on a routed net that
# the released database lacks go to OUT; the run fails if there is one. The
# second run checks the released database only when the first found a marker
# on a routed net.
read_db $::env(IN)
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7
set names [split [string trim [read [open $::env(NETS)]]] \n]
set routed {}
foreach name $names {
  dict set routed "net:$name" 1
}

set die [$block getDieArea]
set boxes [list [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]
if {[info exists ::env(WINDOWS)]} {
  if {[read [open $::env(WINDOWS)]] ne "$boxes\n"} {
    error "$::env(WINDOWS) is not this die's window"
  }
} else {
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      error "routed net $name has no wire"
    }
  }
  set out [open $::env(OUT).windows w]
  puts $out $boxes
  close $out
}
puts "[llength $names] routed nets, checked over the whole die"

# the markers that the checker finds with gcells of tile/7 um, for a tile of
# 12 and of 15 um, which both find
proc check_die {label} {
  global block die
  set found {}
  foreach tile {12 15} {
    set step [expr {round($tile * [$block getDbUnitsPerMicron] / 7.0)}]
    set grid [$block getGCellGrid]
    $grid resetGrid
    $grid addGridPatternX [$die xMin] [expr {[$die dx] / $step}] $step
    $grid addGridPatternY [$die yMin] [expr {[$die dy] / $step}] $step
    set report $label.$tile.rpt
    set start [clock seconds]
    drt::check_drc -output_file $report
    set type ""
    set sources ""
    set markers {}
    foreach line [split [read [open $report]] \n] {
      if {[regexp {violation type: (.*)$} $line -> type]} {
        continue
      }
      if {[regexp {srcs: (.*)$} $line -> sources]} {
        continue
      }
      if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> x0 y0 x1 y1 layer]} {
        lappend markers [list [string trim $type] [lsort [split [string trim $sources]]] $x0 $y0 $x1 $y1 $layer]
      } elseif {[string trim $line] ne ""} {
        error "unparsed line in $report: $line"
      }
    }
    set markers [lsort -unique $markers]
    puts "[llength $markers] markers with gcells of $tile/7 um ([expr {[clock seconds] - $start}] s)"
    dict set found $tile $markers
  }
  set both {}
  foreach marker [dict get $found 12] {
    if {[lsearch -exact -sorted [dict get $found 15] $marker] >= 0} {
      lappend both $marker
    }
  }
  puts "[llength $both] markers found with both grids"
  return $both
}

if {![info exists ::env(COMPARE)]} {
  set found [check_die $::env(OUT)]
  set out [open $::env(OUT).markers w]
  puts $out [join $found \n]
  close $out
  exit
}

# markers of the spliced database on routed nets that the released one lacks
set candidates {}
foreach marker [split [string trim [read [open $::env(COMPARE)]]] \n] {
  foreach source [lindex $marker 1] {
    if {[dict exists $routed $source]} {
      lappend candidates $marker
      break
    }
  }
}
set found {}
if {[llength $candidates]} {
  set found [check_die $::env(OUT).released]
}
set new {}
foreach marker $candidates {
  if {[lsearch -exact $found $marker] < 0} {
    lappend new $marker
  }
}
set out [open $::env(OUT) w]
puts $out [join $new \n]
close $out
puts "[llength $new] markers on routed nets that the released top does not have"
# NEIGHBOURS_OUT (the ECO's check between its two route passes): the other
# nets that the new markers name go to that file for the repair pass, and the
# markers do not fail the run
if {[info exists ::env(NEIGHBOURS_OUT)]} {
  set neighbours {}
  foreach marker $new {
    foreach source [lindex $marker 1] {
      if {[string match "net:*" $source] && ![dict exists $routed $source]} {
        lappend neighbours [string range $source 4 end]
      }
    }
  }
  set neighbours [lsort -unique $neighbours]
  set out [open $::env(NEIGHBOURS_OUT) w]
  puts -nonewline $out [join [lmap name $neighbours {string cat $name \n}] ""]
  close $out
  puts "[llength $neighbours] other nets named: $neighbours"
  exit
}
if {[llength $new]} {
  error "new markers around the routed nets, first: [lindex $new 0]"
}
