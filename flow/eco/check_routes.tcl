# drt::check_drc in windows around the ECO's routed nets. The checker flags
# about 400 spots of the released route that sign-off and the deck pass, so a
# marker counts only if the released database lacks it in the same window and
# it names a routed net. First run: IN is the spliced database, and the
# windows and its markers are written. Second run: IN is the released
# database, WINDOWS and COMPARE name the first run's files, and the markers
# that count go to OUT; the run fails if there is one.
read_db $::env(IN)
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7
set names [split [string trim [read [open $::env(NETS)]]] \n]

# each routed net's wire box, 1 um wider, merged where they overlap
if {[info exists ::env(WINDOWS)]} {
  set boxes [read [open $::env(WINDOWS)]]
} else {
  set margin [$block getDbUnitsPerMicron]
  set boxes {}
  foreach name $names {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL"} {
      error "routed net $name has no wire"
    }
    set x0 ""
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    set path [odb::dbWirePath]
    while {[$paths getNextPath $path]} {
      set step [odb::dbWirePathShape]
      while {[$paths getNextShape $step]} {
        set shape [odb::dbWirePathShape_shape_get $step]
        if {$x0 eq ""} {
          lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] x0 y0 x1 y1
        }
        set x0 [expr {min($x0, [$shape xMin])}]
        set y0 [expr {min($y0, [$shape yMin])}]
        set x1 [expr {max($x1, [$shape xMax])}]
        set y1 [expr {max($y1, [$shape yMax])}]
      }
    }
    lappend boxes [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
  }
  set merged 1
  while {$merged} {
    set merged 0
    set result {}
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      set joined 0
      for {set i 0} {$i < [llength $result]} {incr i} {
        lassign [lindex $result $i] a0 b0 a1 b1
        if {$x0 <= $a1 && $x1 >= $a0 && $y0 <= $b1 && $y1 >= $b0} {
          lset result $i [list [expr {min($a0, $x0)}] [expr {min($b0, $y0)}] [expr {max($a1, $x1)}] [expr {max($b1, $y1)}]]
          set joined 1
          set merged 1
          break
        }
      }
      if {!$joined} {
        lappend result $box
      }
    }
    set boxes $result
  }
  set out [open $::env(OUT).windows w]
  puts $out $boxes
  close $out
}
puts "[llength $names] routed nets in [llength $boxes] windows"

set found {}
set index 0
foreach box $boxes {
  set report $::env(OUT).$index.rpt
  drt::check_drc -box $box -output_file $report
  set type ""
  set sources ""
  foreach line [split [read [open $report]] \n] {
    if {[regexp {violation type: (.*)$} $line -> type]} {
      continue
    }
    if {[regexp {srcs: (.*)$} $line -> sources]} {
      continue
    }
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> x0 y0 x1 y1 layer]} {
      lappend found [list [string trim $type] [lsort [split [string trim $sources]]] $x0 $y0 $x1 $y1 $layer]
    } elseif {[string trim $line] ne ""} {
      error "unparsed line in $report: $line"
    }
  }
  incr index
}
set found [lsort -unique $found]
puts "[llength $found] markers in the windows"

if {![info exists ::env(COMPARE)]} {
  set out [open $::env(OUT).markers w]
  puts $out [join $found \n]
  close $out
  exit
}

# markers of the spliced database that the released one lacks, on routed nets
set routed {}
foreach name $names {
  dict set routed "net:$name" 1
}
set new {}
foreach marker [split [string trim [read [open $::env(COMPARE)]]] \n] {
  if {[lsearch -exact $found $marker] >= 0} {
    continue
  }
  foreach source [lindex $marker 1] {
    if {[dict exists $routed $source]} {
      lappend new $marker
      break
    }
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
