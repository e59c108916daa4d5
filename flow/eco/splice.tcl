# The ECO's routed nets go into the patched database, whose other wires are
# those of the released top
source $::env(TIC_ROOT)/flow/top/corners.tcl

read_db $::env(IN)
set block [ord::get_db_block]
set names [split [string trim [read [open $::env(NETS)]]] \n]

foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name in $::env(IN)"
  }
  if {[$net getWire] ne "NULL"} {
    error "net $name already has a wire"
  }
}

read_def -floorplan_initialize $::env(ROUTES)

set unrouted {}
foreach name $names {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted $name
  }
}
if {[llength $unrouted]} {
  error "nets without wires after the splice: $unrouted"
}
if {![design_is_routed]} {
  error "the top has unrouted nets"
}
puts "[llength $names] nets spliced"
write_db $::env(OUT)
