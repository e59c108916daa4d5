source $::env(TIC_ROOT)/flow/top/corners.tcl

read_db $::env(IN)
read_top_corners {SS FF}
set ::clock_tree_built 1
read_sdc $top_sdc
source $platform/setRC.tcl
source $::env(TIC_ROOT)/flow/top/layer_rc.tcl
set_dont_use $top_dont_use

# The top routes on M1 to M7, with M1 left to the cells' pins, and only M7
# crosses the tiles. The clock stays on M4 to M7, as its estimate assumed.
set_routing_layers -signal M2-M7 -clock M4-M7

# M2 carries the rails and most pin access, and M5 to M7 lose part of their
# tracks to the supply straps.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.2
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.15
set_global_routing_layer_adjustment M7 0.15

# tile edges
# M6 and V6 are blocked over the outer 0.6 um of each tile and 60 nm beyond
# its west and east edges, since a via down from M7 there puts its M6 pad
# into the tile's M6 straps. The global router still took a net up to M7 in a
# gcell that lay mostly over a tile (tile_out_valid[7] in the one that holds
# u_tile7's east edge, 93% of it over the tile), and the detailed router then
# made the layer change inside the band and left 14 markers in every route.
# M7 is therefore blocked one gcell (0.57 um) either side of each west and
# east edge, so that the gcell that holds an edge has no M7 and every change
# to M7 is made off the tile. Each routing pass runs this script, and only
# the first adds them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set edge_strip [expr {round(0.06 * $dbu)}]
set edge_gcell [expr {round(0.57 * $dbu)}]
set edge_band [expr {round(0.6 * $dbu)}]
set tech [ord::get_db_tech]
set blocked [lmap obstruction [$block getObstructions] {[[$obstruction getBBox] getTechLayer] getName}]
if {[lsearch -exact $blocked V6] < 0} {
  set bands {}
  foreach tile [instances_of tic_tile] {
    set box [$tile getBBox]
    foreach x [list [$box xMin] [$box xMax]] {
      odb::dbObstruction_create $block [$tech findLayer M7] [expr {$x - $edge_gcell}] [$box yMin] \
        [expr {$x + $edge_gcell}] [$box yMax]
    }
    lappend bands [list [expr {[$box xMin] - $edge_strip}] [$box yMin] [expr {[$box xMin] + $edge_band}] [$box yMax]]
    lappend bands [list [expr {[$box xMax] - $edge_band}] [$box yMin] [expr {[$box xMax] + $edge_strip}] [$box yMax]]
  }

  # the grid has no V6 or M6 of its own in these bands
  foreach name {VDD VSS} {
    foreach wire [[$block findNet $name] getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia]} {
          set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
          set layers [lmap part [$via getBoxes] {[$part getTechLayer] getName}]
        } else {
          set layers [[$box getTechLayer] getName]
        }
        if {[lsearch -exact $layers V6] < 0 && [lsearch -exact $layers M6] < 0} {
          continue
        }
        foreach area $bands {
          lassign $area x0 y0 x1 y1
          if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            error "the $name grid has M6 or V6 in the band at a tile edge ($x0 to $x1)"
          }
        }
      }
    }
  }
  foreach area $bands {
    foreach layer {M6 V6} {
      odb::dbObstruction_create $block [$tech findLayer $layer] {*}$area
    }
  }
}

pin_access

# global route
# Repair can't run on CUGR's routes in the session that made them, and CUGR
# can't run twice in one session, so each pass routes in a session of its own
# and writes the parasitics of its routes for the repair that follows.
# FastRoute leaves every vertical wire off the tile column (no guide of its
# crossed a tile on M7 in the first routed top), so nets between the north
# band and the channels, the axi_clk inputs among them, ran round it. CUGR
# crosses the tiles on M7 and gave -99 ps of setup where FastRoute gave
# -428 ps on the same database, so its routes are the ones kept.
set final [file rootname $::env(OUT)]
global_route -use_cugr -congestion_report_file ${final}_congestion.rpt -verbose
estimate_parasitics -global_routing -spef_file $final.spef
report_stage "after global route"

# M6 guides over a tile
set tiles [lmap tile [instances_of tic_tile] {$tile getBBox}]
set over 0
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getName] ne "M6"} {
      continue
    }
    set area [$guide getBox]
    foreach box $tiles {
      if {[$area xMin] >= [$box xMin] && [$area xMax] <= [$box xMax] && [$area yMin] >= [$box yMin] && [$area yMax] <= [$box yMax]} {
        incr over
      }
    }
  }
}
puts "M6 guides inside a tile: $over"

write_db $::env(OUT)
