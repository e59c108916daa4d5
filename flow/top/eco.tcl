source $::env(TIC_ROOT)/flow/top/corners.tcl

read_db $::env(IN)
read_top_corners {SS FF}
set ::clock_tree_built 1
source $platform/setRC.tcl
set_dont_use $top_dont_use
set block [ord::get_db_block]

set reports [file dirname $::env(OUT)]/reports
file mkdir $reports

# timing on extracted wires
# The global routes' parasitics put the clock's mean arrival 48 ps later than
# extraction does, and the routed top then missed hold by 32 ps, so the last
# repair reads extracted wires.
define_process_corner -ext_model_index 0 X
proc extract {} {
  global platform reports
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $reports/9_3_eco.spef
  read_spef -corner SS $reports/9_3_eco.spef
  read_spef -corner FF $reports/9_3_eco.spef
}
extract
read_sdc $top_sdc
report_stage "routed, before the ECO"

# nets in the detailed router's markers
set marked {}
set drc [open $reports/9_2_route_drc.rpt]
foreach line [split [read $drc] \n] {
  if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
    foreach source [split [string trim $sources]] {
      if {[regexp {^net:(.+)$} $source -> name]} {
        set net [$block findNet $name]
        if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $marked $name] < 0} {
          lappend marked $name
        }
      }
    }
  }
}
close $drc
puts "[llength $marked] nets in the router's markers: $marked"

# pins and places before
proc net_pins {} {
  global block
  set pins {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set pins [$net getName] [lsort [lmap pin [$net getITerms] {
        list [[$pin getInst] getName] [[$pin getMTerm] getName]
      }]]
    }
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

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.2
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.15
set_global_routing_layer_adjustment M7 0.15
global_route -start_incremental

# repair
set hold_cells [get_lib_cells {HB1xp67_* HB2xp67_* HB3xp67_* HB4xp67_*}]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 5 -max_buffer_percent 5
set_dont_use $hold_cells
repair_timing -setup -skip_buffer_removal -repair_tns 100

# Only new and resized cells may move: every other cell is locked while they
# are legalized.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places_before $name] && [$inst getPlacementStatus] eq "PLACED" &&
      [lindex [dict get $places_before $name] 1] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
adopt_region_buffers
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# The detailed router did not keep the routed wires beside new ones: with
# only the touched nets left unrouted it reported 230,000 markers a fifth of
# the way through its first pass. So every wire is removed, and the whole top
# is routed again on the guides that its routes followed, with new guides
# from the incremental router for the nets that repair touched.
set pins_after [net_pins]
set changed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [dict get $pins_after $name]} {
    incr changed
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
global_connect
connect_region_supply

set unguided {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 &&
      ![llength [$net getGuides]]} {
    lappend unguided [$net getName]
  }
}
if {[llength $unguided]} {
  error "nets without guides: [lrange $unguided 0 9]"
}
puts "ECO: $changed nets changed by repair"

# A via from M7 down to M6 inside a tile puts its M6 pad in the tile's M6
# obstruction, and the last route left one such net (tile_out_valid[7],
# 0.15 and 0.28 um inside the east edge of u_tile7). V6 is blocked over the
# outer 0.5 um of every tile's west and east sides, where the grid has no V6
# of its own: a block over the whole tile covered the grid's vias onto the
# tiles' straps and gave 230,000 markers.
set v6 [[ord::get_db_tech] findLayer V6]
set band [expr {round(0.5 * [$block getDbUnitsPerMicron])}]
set bands {}
foreach tile [instances_of tic_tile] {
  set box [$tile getBBox]
  lappend bands [list [$box xMin] [$box yMin] [expr {[$box xMin] + $band}] [$box yMax]]
  lappend bands [list [expr {[$box xMax] - $band}] [$box yMin] [$box xMax] [$box yMax]]
}
foreach name {VDD VSS} {
  foreach wire [[$block findNet $name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} {
        continue
      }
      foreach area $bands {
        lassign $area x0 y0 x1 y1
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
          error "an M7 strap of $name crosses the V6 block at the tile edge ($x0 to $x1)"
        }
      }
    }
  }
}
foreach area $bands {
  odb::dbObstruction_create $block $v6 {*}$area
}

detailed_route -output_drc $reports/9_3_eco_drc.rpt -droute_end_iter 10 -verbose 1
if {![design_is_routed]} {
  error "the top has unrouted nets after the ECO"
}

extract
report_stage "routed, after the ECO"
report_design_area
write_db $::env(OUT)
