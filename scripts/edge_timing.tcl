# The worst hold slack at each tile pin as the top's flow reads it: the
# routed top with the tiles' views and their early companions, on the flow's
# own extraction. compare_edges.py sets it against flat timing.
source $::env(TIC_ROOT)/flow/top/corners.tcl

set corner $::env(CORNER)
read_db $::env(IN)
read_top_corners [list $corner]
set ::clock_tree_built 1
read_spef -corner $corner $::env(SPEF)
read_sdc $::env(SDC)

set file [open $::env(EDGE_SLACKS) w]
foreach tile [instances_of tic_tile] {
  foreach pin [get_pins [$tile getName]/*] {
    set direction [get_property $pin direction]
    if {$direction eq "input"} {
      set paths [find_timing_paths -path_delay min -to $pin]
    } else {
      set paths [find_timing_paths -path_delay min -through $pin]
    }
    if {[llength $paths]} {
      puts $file [format "%s %s %.2f" [get_full_name $pin] $direction [get_property [lindex $paths 0] slack]]
    }
  }
}
close $file
