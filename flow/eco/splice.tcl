# The ECO's routed nets go into the patched database, whose other wires are
# those of the released top (first pass), or replace their own wires and
# those of the movable nets in the spliced database (repair pass)
source $::env(TIC_ROOT)/flow/top/corners.tcl

read_db $::env(IN)
set block [ord::get_db_block]
set names [split [string trim [read [open $::env(NETS)]]] \n]

# REPLACE (the repair pass): the listed nets' wires give way to the routed
# ones; otherwise none of them may have a wire yet.
set replace [expr {[info exists ::env(REPLACE)] && $::env(REPLACE)}]
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name in $::env(IN)"
  }
  if {[$net getWire] ne "NULL"} {
    if {!$replace} {
      error "net $name already has a wire"
    }
    odb::dbWire_destroy [$net getWire]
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
# the DEF that the repair pass reads
if {[info exists ::env(DEF_OUT)]} {
  write_def $::env(DEF_OUT)
}
