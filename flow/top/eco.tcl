source $::env(TIC_ROOT)/flow/top/corners.tcl

read_db $::env(IN)
read_top_corners {SS FF}
set ::clock_tree_built 1
read_sdc $top_sdc
source $platform/setRC.tcl
set_dont_use $top_dont_use
set block [ord::get_db_block]

set reports [file dirname $::env(OUT)]/reports
file mkdir $reports

# timing on extracted wires, as the final stage reads it
define_process_corner -ext_model_index 0 X
proc extract {} {
  global platform reports
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $reports/9_3_eco.spef
  read_spef -corner SS $reports/9_3_eco.spef
  read_spef -corner FF $reports/9_3_eco.spef
}
extract
report_stage "routed, before the ECO"

# nets in the detailed router's remaining markers
set marked {}
set drc [open $reports/9_2_route_drc.rpt]
foreach line [split [read $drc] \n] {
  if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
    foreach source [split [string trim $sources]] {
      if {[regexp {^net:(.+)$} $source -> name] && [lsearch -exact $marked $name] < 0} {
        set net [$block findNet $name]
        if {$net ne "NULL" && ![$net isSpecial]} {
          lappend marked $name
        }
      }
    }
  }
}
close $drc
puts "[llength $marked] nets in the router's markers"

if {[sta::worst_slack_cmd min] >= 0 && [sta::worst_slack_cmd max] >= 0 && ![llength $marked]} {
  puts "no ECO: setup and hold are met on extracted wires, and the routes are clean"
  write_db $::env(OUT)
  exit
}

# ECO
# Only new and resized cells may move: every other cell is locked while the
# new ones are legalized. A net whose pins changed, or whose cells moved,
# loses its wires and is routed again; every other wire stays.
proc net_pins {} {
  global block
  set pins {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    dict set pins [$net getName] [lsort [lmap pin [$net getITerms] {
      list [[$pin getInst] getName] [[$pin getMTerm] getName]
    }]]
  }
  return $pins
}
proc inst_places {} {
  global block
  set places {}
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  return $places
}
set pins_before [net_pins]
set places_before [inst_places]

# as in global_route.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.2
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.15
set_global_routing_layer_adjustment M7 0.15
global_route -start_incremental

# A marked net loses its wires and is routed afresh on its old guides, with
# every other net in place. Taking a pin off and back, or moving a cell and
# back, did not make the incremental global router give such a net new
# guides.
foreach name $marked {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set hold_cells [get_lib_cells {HB1xp67_* HB2xp67_* HB3xp67_* HB4xp67_*}]
unset_dont_use $hold_cells
# the buffer limit ends hold repair with an error (RSZ-0060)
if {[catch {repair_timing -hold -hold_margin 3 -max_buffer_percent 5} message]} {
  puts "hold repair stopped: $message"
}
set_dont_use $hold_cells
repair_timing -setup -repair_tns 100

set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $places_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED" &&
      [lindex [dict get $places_before [$inst getName]] 1] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
adopt_region_buffers
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Connecting a pin already drops its net's wires, so most touched nets
# have none left by now.
set touched_nets 0
set changed 0
set places_after [inst_places]
set pins_after [net_pins]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set touched [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [dict get $pins_after $name]}]
  if {!$touched} {
    foreach pin [$net getITerms] {
      set inst [[$pin getInst] getName]
      if {![dict exists $places_before $inst] || [dict get $places_before $inst] ne [dict get $places_after $inst]} {
        set touched 1
        break
      }
    }
  }
  if {$touched} {
    incr touched_nets
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr changed
    }
  }
}
puts "ECO: $touched_nets nets routed again, $changed of them still had wires"
global_route -end_incremental
global_connect
connect_region_supply

detailed_route -output_drc $reports/9_3_eco_drc.rpt -droute_end_iter 16 -verbose 1
if {![design_is_routed]} {
  error "the top has unrouted nets after the ECO"
}

extract
report_stage "routed, after the ECO"
report_design_area
write_db $::env(OUT)
