# The boundary hold paths of flat timing as the top's flow reads them: the
# routed top with the tiles' views and their early companions, on the flow's
# own extraction. Each path is timed from its startpoint, or from the first
# tile pin that it crosses where it starts in a tile, to its endpoint, or to
# the last tile pin where it ends in one.
source $::env(TIC_ROOT)/flow/top/corners.tcl

set corner $::env(CORNER)
read_db $::env(IN)
read_top_corners [list $corner]
set ::clock_tree_built 1
read_spef -corner $corner $::env(SPEF)
read_sdc $::env(SDC)

proc in_tile {name} {
  regexp {^u_tile\d+/} $name
}

set in [open $::env(EDGE_PATHS)]
set out [open $::env(EDGE_SLACKS) w]
foreach line [split [string trim [read $in]] \n] {
  if {[llength $line] != 4} {
    error "$::env(EDGE_PATHS): unparsed line '$line'"
  }
  lassign $line flat start crossed end
  set crossed [split $crossed ,]
  set first 0
  set last end
  if {[in_tile $start]} {
    set arguments [list -through [get_pins [lindex $crossed 0]]]
    set first 1
  } else {
    set arguments [list -from [get_pins $start]]
  }
  if {[in_tile $end]} {
    lappend arguments -to [get_pins [lindex $crossed end]]
    set last end-1
  } else {
    lappend arguments -to [get_pins $end]
  }
  foreach pin [lrange $crossed $first $last] {
    lappend arguments -through [get_pins $pin]
  }
  set paths [find_timing_paths -path_delay min {*}$arguments]
  if {![llength $paths]} {
    error "no path for '$line' in the flow's view"
  }
  puts $out [format "%s %.2f %s" $flat [get_property [lindex $paths 0] slack] $line]
}
close $in
close $out
