# Functional ECO on the released top: the patched RTL's cones from
# patch_cone.py go into the routed database, the new flop joins a scan chain,
# and only new cells move. Every net whose pins change loses its wire and gets
# guides; route.py routes those nets alone.
source $::env(TIC_ROOT)/flow/top/corners.tcl

read_db $::env(IN)
read_top_corners {SS FF}
set ::clock_tree_built 1
source $platform/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(PATCH)

read_spef -corner SS $::env(SPEF)
read_spef -corner FF $::env(SPEF)
read_sdc $top_sdc
report_stage "released top"

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name in the released top"
  }
  return $inst
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "no net $name in the released top"
  }
  return $net
}

proc net_pins {} {
  global block
  set pins {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set pins [$net getName] [lsort [concat [lmap pin [$net getITerms] {
        list [[$pin getInst] getName] [[$pin getMTerm] getName]
      }] [lmap port [$net getBTerms] {$port getName}]]]
    }
  }
  return $pins
}
set pins_before [net_pins]
set places_before {}
foreach inst [$block getInsts] {
  dict set places_before [$inst getName] [$inst getLocation]
}

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.2
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.15
set_global_routing_layer_adjustment M7 0.15
global_route -start_incremental

# new registers take the master and the clock of the anchor's flop
set anchor [find_inst $eco_anchor]
set flop_master [$anchor getMaster]
set clock_net [[$anchor findITerm CLK] getNet]
set new_registers {}
foreach target $eco_targets {
  lassign $target name kind
  if {$kind eq "new"} {
    set inst [odb::dbInst_create $block $flop_master $name]
    [$inst findITerm CLK] connect $clock_net
    dict set new_registers $name $inst
  }
}

proc net_of {spec} {
  global block new_registers
  switch [lindex $spec 0] {
    released {
      return [find_net [lindex $spec 1]]
    }
    new {
      set net [$block findNet [lindex $spec 1]]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [lindex $spec 1]]
      }
      return $net
    }
    register {
      set pin [[dict get $new_registers [lindex $spec 1]] findITerm [lindex $spec 2]]
      if {[$pin getNet] eq "NULL"} {
        $pin connect [odb::dbNet_create $block "[lindex $spec 1]_[lindex $spec 2]"]
      }
      return [$pin getNet]
    }
  }
  error "unknown net $spec"
}

# copied cells, named after their cell in the patched netlist
set added {}
foreach cell $eco_cells {
  lassign $cell name master output net inputs
  # the faster flavour, since the copies join paths that were closed without them
  set fast [[ord::get_db] findMaster [regsub {_R$} $master _L]]
  set inst [odb::dbInst_create $block [expr {$fast ne "NULL" ? $fast : [[ord::get_db] findMaster $master]}] eco[string trim $name _]]
  [$inst findITerm $output] connect [net_of [list new $net]]
  foreach {pin spec} $inputs {
    [$inst findITerm $pin] connect [net_of $spec]
  }
  lappend added $inst
}

# data inputs of the targets
set old_data {}
foreach target $eco_targets {
  lassign $target name kind master spec
  if {$kind eq "new"} {
    set inst [dict get $new_registers $name]
  } else {
    set inst [find_inst $name]
    lappend old_data [[$inst findITerm D] getNet]
    [$inst findITerm D] disconnect
  }
  [$inst findITerm D] connect [net_of $spec]
}

# logic that fed only the old data inputs
proc is_register {inst} {
  regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC_DFF)} [[$inst getMaster] getName]
}
set removed {}
set work $old_data
while {[llength $work]} {
  set net [lindex $work 0]
  set work [lrange $work 1 end]
  if {[llength [$net getBTerms]]} {
    continue
  }
  set loads [lmap pin [$net getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
  if {[llength $loads]} {
    continue
  }
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    if {[$pin isOutputSignal] && ![is_register $inst] && ![[$inst getMaster] isBlock]} {
      set outputs [lmap term [$inst getITerms] {expr {[$term isOutputSignal] && [$term getNet] ne "NULL" ? $term : [continue]}}]
      if {[llength $outputs] > 1} {
        continue
      }
      foreach term [$inst getITerms] {
        if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
          lappend work [$term getNet]
        }
      }
      lappend removed [$inst getName]
      odb::dbInst_destroy $inst
    }
  }
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
  }
}
puts "[llength $added] cells copied, [dict size $new_registers] new registers, [llength $removed] dead cells removed: $removed"

# scan: each new flop takes the place of a link between two flops on its
# clock net, the link that adds the least wire once the flop is placed
proc chain_of {inst} {
  for {set step 0} {$step < 20000} {incr step} {
    set net [[$inst findITerm SI] getNet]
    while 1 {
      set ports [$net getBTerms]
      if {[llength $ports]} {
        return [[lindex $ports 0] getName]
      }
      set driver NULL
      foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
          set driver [$pin getInst]
        }
      }
      if {$driver eq "NULL"} {
        error "the scan path into [$inst getName] has no driver"
      }
      if {[$driver findITerm SI] ne "NULL"} {
        set inst $driver
        break
      }
      # buffers and lockup latches pass the chain on from A or D
      set input [$driver findITerm A]
      if {$input eq "NULL"} {
        set input [$driver findITerm D]
      }
      if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        error "the scan path runs through [$driver getName], which has no A or D input"
      }
      set net [$input getNet]
    }
  }
  error "no scan input found behind [$inst getName]"
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# First places. A new register goes beside the anchor. A cone whose inputs
# all come from within $compact_um of its register stays together at that
# register; the cells of a wider cone go to the median of the pins that they
# connect to, a few times over, since they connect to one another. A place
# over a macro moves to its nearest edge.
set moved [concat $added [dict values $new_registers]]
foreach inst [dict values $new_registers] {
  lassign [centre $anchor] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
set compact_um 60
set cone_of {}
foreach target $eco_targets {
  lassign $target name kind
  set register [expr {$kind eq "new" ? [dict get $new_registers $name] : [find_inst $name]}]
  set cells {}
  set work [list [[$register findITerm D] getNet]]
  while {[llength $work]} {
    set net [lindex $work 0]
    set work [lrange $work 1 end]
    foreach pin [$net getITerms] {
      set inst [$pin getInst]
      if {[$pin isOutputSignal] && [lsearch -exact $added $inst] >= 0 && [lsearch -exact $cells $inst] < 0} {
        lappend cells $inst
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend work [$input getNet]
          }
        }
      }
    }
  }
  lassign [centre $register] x0 y0
  set widest 0
  foreach inst $cells {
    foreach input [$inst getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
        continue
      }
      foreach pin [[$input getNet] getITerms] {
        if {[$pin isOutputSignal] && [[$pin getInst] isPlaced]} {
          lassign [$pin getAvgXY] - x y
          set widest [expr {max($widest, abs($x - $x0) + abs($y - $y0))}]
        }
      }
    }
  }
  set compact [expr {$widest <= $compact_um * $dbu}]
  puts "cone of $name: [llength $cells] cells, inputs within [format %.1f [expr {$widest / double($dbu)}]] um, [expr {$compact ? "kept at its register" : "placed by median"}]"
  foreach inst $cells {
    dict set cone_of $inst [expr {$compact ? [list $x0 $y0] : ""}]
  }
}
proc median {values} {
  set values [lsort -real $values]
  lindex $values [expr {[llength $values] / 2}]
}
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]}}]
proc outside_macros {x y} {
  global macros dbu
  set halo [expr {round(1.0 * $dbu)}]
  foreach box $macros {
    if {$x > [$box xMin] - $halo && $x < [$box xMax] + $halo && $y > [$box yMin] - $halo && $y < [$box yMax] + $halo} {
      set sides [list [list [expr {$x - [$box xMin] + $halo}] [expr {[$box xMin] - $halo}] $y] \
                      [list [expr {[$box xMax] + $halo - $x}] [expr {[$box xMax] + $halo}] $y] \
                      [list [expr {$y - [$box yMin] + $halo}] $x [expr {[$box yMin] - $halo}]] \
                      [list [expr {[$box yMax] + $halo - $y}] $x [expr {[$box yMax] + $halo}]]]
      lassign [lindex [lsort -real -index 0 $sides] 0] - x y
    }
  }
  list $x $y
}
set home {}
foreach inst $added {
  if {[dict get $cone_of $inst] ne ""} {
    lassign [dict get $cone_of $inst] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set home $inst [list $x $y]
  }
}
foreach pass {1 2 3 4 5} {
  foreach inst $added {
    if {[dict get $cone_of $inst] ne ""} {
      continue
    }
    set xs {}
    set ys {}
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {$peer eq $inst || (![$peer isPlaced] && ![dict exists $home $peer])} {
          continue
        }
        lassign [$other getAvgXY] - x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {![llength $xs]} {
      continue
    }
    lassign [outside_macros [median $xs] [median $ys]] x y
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    dict set home $inst [list [expr {round($x)}] [expr {round($y)}]]
  }
}
foreach inst [dict values $new_registers] {
  dict set home $inst [centre $inst]
}

# Fill comes out around the given places, the given cells are legalized, and
# every other cell stays where it is.
proc legalize {cells places} {
  global block dbu fill_removed
  set window [expr {round(1.5 * $dbu)}]
  foreach other [$block getInsts] {
    if {![string match FILLER* [[$other getMaster] getName]]} {
      continue
    }
    set box [$other getBBox]
    foreach place $places {
      lassign $place x y
      if {[$box xMax] > $x - 2 * $window && [$box xMin] < $x + 2 * $window && [$box yMax] > $y - $window && [$box yMin] < $y + $window} {
        odb::dbInst_destroy $other
        incr fill_removed
        break
      }
    }
  }
  set moving {}
  foreach inst $cells {
    dict set moving $inst 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $moving $inst] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst $cells {
    puts "[$inst getName] [[$inst getMaster] getName] at [format %.3f,%.3f {*}[lmap v [centre $inst] {expr {$v / double($dbu)}}]] um"
  }
}

set fill_removed 0
legalize $moved [lsort -unique [dict values $home]]

# the link for each new flop
set longer {}
foreach name [dict keys $new_registers] {
  set flop [dict get $new_registers $name]
  lassign [centre $flop] x y
  set best {}
  foreach pin [$clock_net getITerms] {
    set next [$pin getInst]
    if {[$next findITerm SI] eq "NULL" || $next eq $flop} {
      continue
    }
    set link [[$next findITerm SI] getNet]
    if {$link eq "NULL"} {
      continue
    }
    set previous NULL
    foreach driver [$link getITerms] {
      if {[$driver isOutputSignal]} {
        set previous [$driver getInst]
      }
    }
    if {$previous eq "NULL" || [$previous findITerm SI] eq "NULL" || [[$previous findITerm CLK] getNet] ne $clock_net} {
      continue
    }
    lassign [centre $previous] x0 y0
    lassign [centre $next] x1 y1
    set added_wire [expr {abs($x - $x0) + abs($y - $y0) + abs($x - $x1) + abs($y - $y1) - abs($x1 - $x0) - abs($y1 - $y0)}]
    if {$best eq "" || $added_wire < [lindex $best 0]} {
      set best [list $added_wire $previous $next]
    }
  }
  if {$best eq ""} {
    error "no scan link between two flops on [$clock_net getName] for $name"
  }
  lassign $best added_wire previous next
  set chain [chain_of $next]
  [$flop findITerm SI] connect [[$previous findITerm QN] getNet]
  [$flop findITerm SE] connect [[$next findITerm SE] getNet]
  [$next findITerm SI] disconnect
  [$next findITerm SI] connect [[$flop findITerm QN] getNet]
  puts "scan: $name joins the chain from $chain between [$previous getName] and [$next getName], [format %.1f [expr {$added_wire / double($dbu)}]] um more wire"
  regexp {\[(\d+)\]} $chain -> number
  dict incr longer $number
}

# the chains' lengths as the stitching stage logged them, with the new flops;
# each flop inverts, since the scan flops have only QN
set lines {}
foreach line [split [read [open $::env(SCAN_LOG)]] \n] {
  if {[regexp {^chain (\d+): (\d+) flops, (?:not )?inverted at scan_out(.*)$} $line -> number length rest]} {
    if {[dict exists $longer $number]} {
      incr length [dict get $longer $number]
      set rest "$rest, [dict get $longer $number] added by the ECO"
    }
    set inversion [expr {$length % 2 ? "inverted" : "not inverted"}]
    lappend lines "chain $number: $length flops, $inversion at scan_out$rest"
  }
}
file mkdir [file dirname $::env(SCAN_OUT)]
set out [open $::env(SCAN_OUT) w]
puts $out [join $lines \n]
close $out
puts [join $lines \n]

# A new load more than $branch_um from every pin that its net had before
# gets a branch of its own: a buffer beside the nearest old pin, and
# repeaters toward the load at most $repeat_um apart. The old pins keep their
# wires' load. A new net's far loads are treated alike from its driver. On
# the base of release 1.5, a load 58 um from its net's nearest pin, across
# u_tile4 on M7, took the slew of a BUFx4's net from 151 ps to 320.5 ps at
# SS, over the limit of 320 ps, so the branch starts at 40 um.
set branch_um 40
set repeat_um 60
set repeater_master BUFx6f_ASAP7_75t_R
set buffers {}
set pins_now [net_pins]
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || [dict exists $pins_before $name] && [dict get $pins_before $name] eq [dict get $pins_now $name]} {
    continue
  }
  # a new net's driver stands for the old pins
  set before [expr {[dict exists $pins_before $name] ? [dict get $pins_before $name] : {}}]
  set old_pins {}
  set new_loads {}
  foreach pin [$net getITerms] {
    set key [list [[$pin getInst] getName] [[$pin getMTerm] getName]]
    if {[lsearch -exact $before $key] >= 0 || ![llength $before] && [$pin isOutputSignal]} {
      lappend old_pins $pin
    } elseif {[$pin isInputSignal]} {
      lappend new_loads $pin
    }
  }
  if {![llength $new_loads] || ![llength $old_pins]} {
    continue
  }
  # new loads in groups of one place each
  set groups {}
  foreach load $new_loads {
    lassign [$load getAvgXY] - x y
    set placed 0
    dict for {key members} $groups {
      lassign $key gx gy
      if {abs($x - $gx) + abs($y - $gy) < 20 * $dbu} {
        dict lappend groups $key $load
        set placed 1
        break
      }
    }
    if {!$placed} {
      dict set groups [list $x $y] [list $load]
    }
  }
  dict for {key members} $groups {
    lassign $key x1 y1
    set nearest ""
    foreach pin $old_pins {
      lassign [$pin getAvgXY] - x y
      set distance [expr {abs($x - $x1) + abs($y - $y1)}]
      if {$nearest eq "" || $distance < [lindex $nearest 0]} {
        set nearest [list $distance $x $y]
      }
    }
    lassign $nearest distance x0 y0
    if {$distance <= $branch_um * $dbu} {
      continue
    }
    set count [expr {int(ceil(double($distance) / ($repeat_um * $dbu)))}]
    for {set i 0} {$i < $count} {incr i} {
      set fraction [expr {double($i) / $count}]
      set location [lmap value [outside_macros [expr {$x0 + ($x1 - $x0) * $fraction}] [expr {$y0 + ($y1 - $y0) * $fraction}]] {expr {$value / double($dbu)}}]
      set load_pins [get_pins [lmap pin $members {string cat [[$pin getInst] getName] / [[$pin getMTerm] getName]}]]
      insert_buffer -load_pins $load_pins -buffer_cell [lindex [get_lib_cells */$repeater_master] 0] -location $location \
        -buffer_name eco_repeater_ -net_name eco_repeated_
      set driver [[lindex $members 0] getNet]
      foreach pin [$driver getITerms] {
        if {[$pin isOutputSignal]} {
          lappend buffers [$pin getInst]
        }
      }
    }
    puts "[$net getName]: [llength $members] new loads [format %.1f [expr {$distance / double($dbu)}]] um from its nearest pin, $count buffers"
  }
}
puts "[llength $buffers] buffers on new branches"
if {[llength $buffers]} {
  legalize $buffers [lmap inst $buffers {centre $inst}]
}

# Setup on the new paths, on placement parasitics: only the new cells and
# repeaters may be resized, since every released cell is dont_touch.
set released_cells {}
foreach inst [$block getInsts] {
  if {[dict exists $places_before [$inst getName]] && ![string match FILLER* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
    lappend released_cells $inst
  }
}
estimate_parasitics -placement
proc report_targets {title} {
  global eco_targets
  puts "\n== $title"
  foreach target $eco_targets {
    lassign $target name kind master spec
    report_checks -path_delay max -corner SS -through [get_nets [lindex $spec 1]] -format end
  }
}
report_targets "new paths, placed"
set masters_before [lmap inst [concat $moved $buffers] {[$inst getMaster] getName}]
repair_timing -setup -setup_margin 10 -skip_buffering -skip_gate_cloning -skip_pin_swap -skip_buffer_removal \
  -skip_last_gasp -max_passes 20
foreach inst $released_cells {
  $inst setDoNotTouch 0
}
set resized [lmap inst [concat $moved $buffers] master $masters_before {expr {[[$inst getMaster] getName] ne $master ? $inst : [continue]}}]
puts "[llength $resized] new cells resized: [lmap inst $resized {string cat [$inst getName] " " [[$inst getMaster] getName]}]"
if {[llength $resized]} {
  legalize $resized [lmap inst $resized {centre $inst}]
  estimate_parasitics -placement
}
report_targets "new paths, sized"

# Hold at FF on the released top's extracted wires, which the placement
# estimate above replaced. The route of the changed nets moves the coupling
# of held wires beside them. On release 1.5, net5442 left the M4 tracks
# beside the trunk from clk_root to clk_cross_0 (0.46 fF of coupling), the
# launch at u_snapshot_capture.snap_data[0] came 0.5 ps earlier, and
# u_cal/u_estimator.drain_data[0] went from +5.075 ps to +4.613 ps of hold.
# The repair therefore aims 1.5 ps above the flow's 5 ps, about three times
# that move.
read_spef -corner SS $::env(SPEF)
read_spef -corner FF $::env(SPEF)
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set_dont_use $top_dont_use
set hold_cells [get_lib_cells {HB1xp67_* HB2xp67_* HB3xp67_* HB4xp67_*}]
unset_dont_use $hold_cells
# Paths from and to the ports are left out, since a buffer there would move
# the port's arc in the hand-off views. This session times nothing after the
# repair.
set_false_path -hold -from [all_inputs -no_clocks]
set_false_path -hold -to [all_outputs]
# dont_touch on the released cells stops the repair (RSZ-3009 at the
# launching flop's output), so released cells that it resizes are an error
repair_timing -hold -hold_margin 6.5 -max_buffer_percent 1
set_dont_use $hold_cells
set hold_buffers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    lappend hold_buffers $inst
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    error "hold repair resized $name"
  }
}
puts "[llength $hold_buffers] hold buffers: [lmap inst $hold_buffers {$inst getName}]"
if {[llength $hold_buffers]} {
  adopt_region_buffers
  legalize $hold_buffers [lmap inst $hold_buffers {centre $inst}]
}

# supplies of the new cells
global_connect
connect_region_supply

# nets whose pins changed lose their wires and get guides
# The guides of a net from its wire: each gcell that a segment crosses, on
# the segment's layer, and the gcell of each via on both of its layers
set gcell 570
proc snap_down {value} {
  global gcell
  expr {($value / $gcell) * $gcell}
}
proc wire_guides {wire} {
  set guides {}
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  while {[$paths getNextPath $path]} {
    set step [odb::dbWirePathShape]
    while {[$paths getNextShape $step]} {
      set shape [odb::dbWirePathShape_shape_get $step]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
        set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
        foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
          lappend guides [list $layer [snap_down $x] [snap_down $y] [snap_down $x] [snap_down $y]]
        }
      } else {
        lappend guides [list [$shape getTechLayer] [snap_down [$shape xMin]] [snap_down [$shape yMin]] [snap_down [$shape xMax]] [snap_down [$shape yMax]]]
      }
    }
  }
  return $guides
}
proc add_guide {net layer x0 y0 x1 y1} {
  global gcell
  set rect [odb::Rect]
  $rect init [snap_down [expr {min($x0, $x1)}]] [snap_down [expr {min($y0, $y1)}]] \
    [expr {[snap_down [expr {max($x0, $x1)}]] + $gcell}] [expr {[snap_down [expr {max($y0, $y1)}]] + $gcell}]
  odb::dbGuide_create $net $layer $layer $rect 0
}

# Nets whose pins changed lose their wires. A net that the released top had
# keeps the gcells of its old wire as guides, with a stub from each new pin to
# the nearest of them, so that it is routed again along its old path and on
# its old layers; the incremental global route gives guides to new nets only.
set pins_after [net_pins]
set rerouted {}
set old_guides {}
dict for {name pins} $pins_after {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    set net [$block findNet $name]
    lappend rerouted $name
    if {[$net getWire] ne "NULL"} {
      dict set old_guides $name [wire_guides [$net getWire]]
      odb::dbWire_destroy [$net getWire]
    }
  }
}
# Released nets whose pins stay but that the route must move too, each with
# its reason (eco/reroute.txt)
set reroute [open $::env(REROUTE)]
foreach line [split [read $reroute] \n] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set name [lindex $line 0]
  if {[llength $line] < 2} {
    error "$::env(REROUTE): $name has no reason"
  }
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    error "$::env(REROUTE): no routed net $name"
  }
  if {[lsearch -exact $rerouted $name] >= 0} {
    error "$::env(REROUTE): $name changes pins and is routed again anyway"
  }
  lappend rerouted $name
  dict set old_guides $name [wire_guides [$net getWire]]
  odb::dbWire_destroy [$net getWire]
}
close $reroute
global_route -end_incremental
set tech [ord::get_db_tech]
dict for {name guides} $old_guides {
  set net [$block findNet $name]
  # clock nets are routed on M4 to M7
  set across [$tech findLayer [expr {[$net getSigType] eq "CLOCK" ? "M4" : "M2"}]]
  set along [$tech findLayer [expr {[$net getSigType] eq "CLOCK" ? "M5" : "M3"}]]
  set stub_layers [lmap layer_name [expr {[$net getSigType] eq "CLOCK" ? {M1 M2 M3 M4 M5} : {M1 M2 M3}}] {$tech findLayer $layer_name}]
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  foreach guide $guides {
    add_guide $net {*}$guide
  }
  foreach pin [$net getITerms] {
    set key [list [[$pin getInst] getName] [[$pin getMTerm] getName]]
    if {[lsearch -exact [dict get $pins_before $name] $key] >= 0} {
      continue
    }
    lassign [$pin getAvgXY] - x y
    set nearest ""
    foreach guide $guides {
      lassign $guide layer x0 y0
      set distance [expr {abs($x0 - $x) + abs($y0 - $y)}]
      if {$nearest eq "" || $distance < [lindex $nearest 0]} {
        set nearest [list $distance $x0 $y0]
      }
    }
    lassign $nearest - x1 y1
    foreach layer $stub_layers {
      add_guide $net $layer $x $y $x $y
    }
    add_guide $net $across $x $y $x1 $y
    add_guide $net $along $x1 $y $x1 $y1
    foreach layer [lmap layer_name {M1 M2 M3 M4 M5 M6 M7} {$tech findLayer $layer_name}] {
      add_guide $net $layer $x1 $y1 $x1 $y1
    }
  }
}
# A long new net runs over the tiles, where only M7 is free, so it gets its
# guides here instead of from the global router, which took such nets on M2
# through the channels and down the west strip (105 ps for each 60 um hop of
# the repeaters): M4 and M6 along the driver's row, M5 and M7 along each
# load's column, and every layer up to M7 at the pins and the corner.
set long_um 20
set stack [lmap layer_name {M1 M2 M3 M4 M5 M6 M7} {$tech findLayer $layer_name}]
set rows [lmap layer_name {M4 M6} {$tech findLayer $layer_name}]
set columns [lmap layer_name {M5 M7} {$tech findLayer $layer_name}]
set long_nets {}
proc row_clear {y x0 x1} {
  global macros dbu
  set halo [expr {round(1.0 * $dbu)}]
  foreach box $macros {
    if {$y > [$box yMin] - $halo && $y < [$box yMax] + $halo && max($x0, $x1) > [$box xMin] && min($x0, $x1) < [$box xMax]} {
      return 0
    }
  }
  return 1
}
# M1 to M3 at the pin's gcell, and M4 to M7 over a few gcells either side,
# so that the via stack can stand between the grid's straps
proc stack_guides {net x y} {
  global stack gcell
  foreach layer [lrange $stack 0 2] {
    add_guide $net $layer $x $y $x $y
  }
  foreach layer [lrange $stack 3 end] {
    add_guide $net $layer [expr {$x - 4 * $gcell}] [expr {$y - $gcell}] [expr {$x + 4 * $gcell}] [expr {$y + $gcell}]
  }
}
foreach name $rerouted {
  if {[dict exists $pins_before $name]} {
    continue
  }
  set net [$block findNet $name]
  set driver ""
  set loads {}
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      set driver $pin
    } elseif {[$pin isInputSignal]} {
      lappend loads $pin
    }
  }
  if {$driver eq "" || [$net getSigType] eq "CLOCK"} {
    continue
  }
  lassign [$driver getAvgXY] - x0 y0
  set far 0
  foreach load $loads {
    lassign [$load getAvgXY] - x y
    set far [expr {max($far, abs($x - $x0) + abs($y - $y0))}]
  }
  if {$far <= $long_um * $dbu} {
    continue
  }
  # the horizontal leg runs along a channel or strip, never across a tile
  set legs {}
  foreach load $loads {
    lassign [$load getAvgXY] - x y
    if {[row_clear $y0 $x0 $x]} {
      lappend legs [list $x $y $y0 $x]
    } elseif {[row_clear $y $x0 $x]} {
      lappend legs [list $x $y $y $x0]
    } else {
      set legs ""
      break
    }
  }
  if {$legs eq ""} {
    puts "$name: no clear row for its horizontal leg, global route guides kept"
    continue
  }
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  stack_guides $net $x0 $y0
  foreach leg $legs {
    lassign $leg x y row column
    stack_guides $net $x $y
    stack_guides $net $column $row
    foreach layer $rows {
      add_guide $net $layer $x0 $row $x $row
    }
    foreach layer $columns {
      add_guide $net $layer $column $y0 $column $y
    }
  }
  lappend long_nets $name
}
puts "[llength $long_nets] long new nets guided over the tiles: $long_nets"

foreach name $rerouted {
  if {![llength [[$block findNet $name] getGuides]]} {
    error "net $name has no guides"
  }
}
puts "[dict size $old_guides] released nets keep the gcells of their old wires as guides"
set out [open [file rootname $::env(OUT)].nets w]
puts $out [join $rerouted \n]
close $out
puts "ECO: [llength $added] cells copied, [dict size $new_registers] flops added, [llength $buffers] buffers, [llength $removed] cells removed, $fill_removed fill cells removed; [llength $rerouted] nets to route: $rerouted"

write_db $::env(OUT)

# The detailed router's writer crashes on a routed database read from .odb
# (dbITerm::setAccessPoint), so route.py starts from a DEF and these guides.
set base [file rootname $::env(OUT)]
write_def $base.def
set out [open $base.guide w]
foreach name $rerouted {
  set net [$block findNet $name]
  puts $out "$name\n("
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    puts $out "[$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$guide getLayer] getName]"
  }
  puts $out ")"
}
close $out
