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
# repair reads extracted wires, from a session of its own (extract.tcl).
read_spef -corner SS $::env(SPEF)
read_spef -corner FF $::env(SPEF)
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

# The boundary buffers went in after the clock tree (clock_repair.tcl). This
# adds one only where a repair since then left a pin's boundary cell far
# away, and stops if an output's net still leads to another output.
source $::env(TIC_ROOT)/flow/top/boundary_buffers.tcl
buffer_far_ports 20 BUFx4_ASAP7_75t_R 60 BUFx6f_ASAP7_75t_R

# repair
repair_design -slew_margin 5 -cap_margin 5

# tile_valid's inverter, an INVx4 that drives all eight tiles, read 320.8 ps
# of slew at SS against the limit of 320 ps in sign-off and here (builds of
# e81c7a5 and bb43109), and repair_design counted it and changed nothing. A
# driver still over 95% of the limit therefore takes the smallest stronger
# cell of its kind that brings it under (INVx5, 260.2 ps, when tried on the
# final database of bb43109).
proc upsize_slow_drivers {fraction limit_ps} {
  set limit [expr {$fraction * $limit_ps}]
  set resized 0
  foreach pin [get_pins -hierarchical * -filter "direction == output"] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $limit} {
      continue
    }
    set name [get_full_name $pin]
    set inst [get_cells -of_objects $pin]
    set cell [get_property $inst ref_name]
    if {![regexp {^([A-Za-z0-9]+)x([0-9]+)(f?)_ASAP7_75t_([A-Z]+)$} $cell -> base drive suffix vt]} {
      puts "slew: $name ($cell) $slew ps, no stronger cell of its kind"
      continue
    }
    set stronger {}
    foreach lib_cell [get_lib_cells */${base}x*_ASAP7_75t_$vt] {
      set other [get_property $lib_cell name]
      if {[regexp "^${base}x(\[0-9\]+)${suffix}_ASAP7_75t_${vt}\$" $other -> size] && $size > $drive} {
        dict set stronger $size $other
      }
    }
    set done 0
    foreach size [lsort -integer [dict keys $stronger]] {
      replace_cell [get_full_name $inst] [dict get $stronger $size]
      set after [get_property $pin slew_max]
      if {$after <= $limit} {
        puts "slew: $name $slew ps, $cell to [dict get $stronger $size], $after ps"
        set done 1
        incr resized
        break
      }
    }
    if {!$done} {
      puts "slew: $name $slew ps, no stronger cell of its kind brings it under $limit ps"
    }
  }
  return $resized
}
puts "[upsize_slow_drivers 0.95 320.0] drivers resized for slew"
set hold_cells [get_lib_cells {HB1xp67_* HB2xp67_* HB3xp67_* HB4xp67_*}]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 5 -max_buffer_percent 5
set_dont_use $hold_cells
# The first clean build at e8a58bb repaired setup to +3.5 ps on these
# parasitics, and its route read -0.1 ps (u_distributor.cb_data[13]); the
# build before read +14.3 ps here and +15.8 ps routed. Repair therefore
# aims 10 ps above zero, near three times the larger move (3.6 ps), since
# only these two builds measure it.
repair_timing -setup -skip_buffer_removal -repair_tns 100 -setup_margin 10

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

# The nets that repair changed get guides from the incremental router: a net
# whose pins changed, or that reaches a cell which was added, resized or
# moved, and the nets in the last route's markers.
set pins_after [net_pins]
set places_after [inst_places]
set touched {}
dict for {name place} $places_after {
  if {![dict exists $places_before $name] || [dict get $places_before $name] ne $place} {
    dict set touched $name 1
  }
}
set rerouted {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set redo [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [dict get $pins_after $name]
                  || [lsearch -exact $marked $name] >= 0}]
  if {!$redo} {
    foreach pin [$net getITerms] {
      if {[dict exists $touched [[$pin getInst] getName]]} {
        set redo 1
        break
      }
    }
  }
  if {$redo} {
    lappend rerouted $net
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental
global_connect
connect_region_supply

set unguided {}
foreach net $rerouted {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && ![llength [$net getGuides]]} {
    lappend unguided [$net getName]
  }
}
if {[llength $unguided]} {
  error "nets without guides: [lrange $unguided 0 9]"
}
puts "ECO: [dict size $touched] cells added, resized or moved; [llength $rerouted] nets to route again"

# Until M7 was kept off the gcells at the tiles' edges (global_route.tcl),
# the first route left 14 markers on tile_out_valid[7], whose guides went up
# to M7 in the gcell that holds u_tile7's east edge, 93% of it over the tile.
# Should a net in the markers still have guides beside a tile's edge, M5 to
# M7 in such a column go one gcell outward, and the lower layers and longer
# guides reach that gcell too, so that every layer change can be made off the
# tile.
set tiles [lmap tile [instances_of tic_tile] {$tile getBBox}]
set gcell [expr {round(0.57 * [$block getDbUnitsPerMicron])}]
set moved 0
foreach name $marked {
  set net [$block findNet $name]
  foreach guide [$net getGuides] {
    set area [$guide getBox]
    set layer [$guide getLayer]
    set outward 0
    foreach box $tiles {
      if {[$area xMin] < [$box xMax] && [$area xMax] > [$box xMax] - $gcell} {
        set outward 1
      } elseif {[$area xMax] > [$box xMin] && [$area xMin] < [$box xMin] + $gcell} {
        set outward -1
      }
      if {$outward} {
        break
      }
    }
    if {!$outward} {
      continue
    }
    set x0 [$area xMin]
    set x1 [$area xMax]
    if {[$layer getName] in {M5 M6 M7} && $x1 - $x0 <= $gcell} {
      incr x0 [expr {$outward * $gcell}]
      incr x1 [expr {$outward * $gcell}]
    } elseif {$outward > 0} {
      incr x1 $gcell
    } else {
      incr x0 -$gcell
    }
    set rect [odb::Rect]
    $rect init $x0 [$area yMin] $x1 [$area yMax]
    odb::dbGuide_create $net $layer [$guide getViaLayer] $rect 0
    odb::dbGuide_destroy $guide
    puts "guide of $name on [$layer getName] from [$area xMin] to [$area xMax] now $x0 to $x1 ([$area yMin] to [$area yMax])"
    incr moved
  }
}
puts "$moved guides moved off the tiles' sides"

report_design_area
write_db $::env(OUT)

# Only the nets above are routed again, each alone with every other wire held
# (flow/eco/route.py), which starts from a DEF and these guides.
set base [file rootname $::env(OUT)]
write_def $base.def
set out [open $base.nets w]
puts $out [join [lsort [lmap net $rerouted {$net getName}]] \n]
close $out
set out [open $base.guide w]
foreach net $rerouted {
  puts $out "[$net getName]\n("
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    puts $out "[$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$guide getLayer] getName]"
  }
  puts $out ")"
}
close $out
