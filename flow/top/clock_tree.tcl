source $::env(TIC_ROOT)/flow/top/corners.tcl
source $::env(TIC_ROOT)/flow/top/clock_zones.tcl

read_db $::env(IN)
read_top_corners {SS FF}
read_sdc $top_sdc
source $platform/setRC.tcl
set_dont_use $top_dont_use

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set group [$block findGroup PD_CAL]

# The clock wires are estimated at M5's resistance (19 ohm/um), on which the
# tree is routed, rather than the platform's 51 ohm/um.
set_wire_rc -clock -layer M5

# As in the tile, every clock gate is taken one size up for its shorter setup time.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
    $inst swapMaster [[ord::get_db] findMaster ICGx2_ASAP7_75t_R]
  }
}

# The builder puts macros and clock gates on one tree and balances it to the
# tiles' insertion delay (188 ps at SS), then delays the register tree to
# match, which clocked the top's flops from 394 to 728 ps when tried. The
# tiles and the SRAMs are therefore taken off the clock before the tree is
# built. The SRAMs are hung on the region's register tree below it, and the
# tiles get a trunk of their own, early by their insertion delay.
set srams [instances_of fakeram7_128x64]
set tiles [instances_of tic_tile]
foreach macro [concat $srams $tiles] {
  set pin [$macro findITerm clk]
  dict set macro_clocks [$macro getName] [$pin getNet]
  $pin disconnect
}

# Zoned distribution
# The tiles leave only M7 for vertical wires across the column, and the global
# router takes clock wires round the column instead (a two-pin clock net of
# 61 um half-perimeter routed 194 um when the builder spread one tree over the
# whole die). The clocks are therefore distributed by spines of buffers that
# run down the west and east strips, where every layer is free, and join the
# east strip along the channel of the clock port. Each zone (a side of one
# tile row with half of each channel next to it, the north band, the
# always-on band, the region) has one tap for its registers and one for its
# clock gates, next to the spine. The builder then makes a local tree below
# each tap and each gate, and clock_repair.tcl delays each tap and gate until
# its registers' mean arrival meets that of the others.
set zone_geometry [zone_geometry]
set clock_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]

proc clock_buffer_at {name x y input} {
  global block clock_buffer dbu
  set buffer [odb::dbInst_create $block $clock_buffer $name]
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  return $output
}

# {{zone kind} pins} of the loads of one clock's port net, by kind: registers,
# gates or one gate with a large tree
proc zone_loads {net} {
  global zone_geometry dbu
  set loads {}
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} {
      continue
    }
    set inst [$pin getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV)} $master]} {
      error "[$inst getName] already buffers [$net getName] before the tree"
    }
    lassign [$inst getLocation] x y
    set zone [zone_of $zone_geometry [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    # A gate with a large tree behind it (the region's, 3,108 registers)
    # gets a tap of its own, since its tree is deeper than the others'.
    set kind registers
    if {[string match ICG* $master]} {
      set kind gates
      if {[llength [[[$inst findITerm GCLK] getNet] getITerms]] > 500} {
        set kind gate
      }
    }
    dict lappend loads [list $zone $kind] $pin
  }
  return $loads
}

proc zone_loaded {loads zone} {
  foreach key [dict keys $loads] {
    if {[lindex $key 0] eq $zone} {
      return 1
    }
  }
  return 0
}

# One spine for a clock: a root buffer beside its port, chains of buffers
# down both strips from the root's row to the furthest zone with loads, the
# east chain fed along the root's channel, and a tap for each kind of load in
# each zone. A buffer on every zone gave the far zones 43 ps a zone at SS, and
# the region's gate 306 ps, which every other group then had to wait for.
proc build_spine {clock port_net root_x root_y loads} {
  global zone_geometry tap_nets
  set root [clock_buffer_at ${clock}_root $root_x $root_y $port_net]
  set order [zone_order $zone_geometry]
  set root_row [row_at $zone_geometry $root_y]
  set counts {}
  foreach side {west east} {
    set x [spine_x $zone_geometry $side]
    set side_zones [lmap zone $order {if {[string match $side* $zone]} {set zone} else continue}]
    set loaded [lmap zone $side_zones {if {[zone_loaded $loads $zone]} {set zone} else continue}]
    if {![llength $loaded]} {
      continue
    }
    set feed $root
    if {$side eq "east"} {
      set middle [expr {([spine_x $zone_geometry west] + $x) / 2}]
      set feed [clock_buffer_at ${clock}_cross_0 $middle $root_y $feed]
      set feed [clock_buffer_at ${clock}_cross_1 $x $root_y $feed]
    }
    # north of the root's row, then south of it
    set indices [lmap zone $loaded {lsearch $side_zones $zone}]
    set root_index [lsearch $side_zones ${side}_$root_row]
    set first [tcl::mathfunc::min {*}$indices]
    set last [tcl::mathfunc::max {*}$indices]
    foreach range [list [list $root_index $first -1] [list [expr {$root_index + 1}] $last 1]] {
      lassign $range from to step
      if {($step < 0 && $from < $to) || ($step > 0 && $from > $to)} {
        continue
      }
      set input $feed
      for {set index $from} {$step < 0 ? $index >= $to : $index <= $to} {incr index $step} {
        set zone [lindex $side_zones $index]
        set y [zone_y $zone_geometry $zone]
        # a spine buffer every second zone, the zones between tapped off its wire
        if {abs($index - $root_index) % 2 == 1} {
          set input [clock_buffer_at ${clock}_spine_$zone $x $y $input]
        }
        foreach kind {registers gates gate} {
          if {![dict exists $loads [list $zone $kind]]} {
            continue
          }
          set tap [clock_buffer_at ${clock}_tap_${kind}_$zone $x $y $input]
          foreach pin [dict get $loads [list $zone $kind]] {
            $pin disconnect
            $pin connect $tap
          }
          lappend tap_nets $tap
          dict set counts "$zone $kind" [llength [dict get $loads [list $zone $kind]]]
        }
      }
    }
  }
  dict for {key count} $counts {
    puts [format "%s %-26s %5d loads" $clock $key $count]
  }
}

set tap_nets {}
foreach {clock port} {clk clk axi_clk s_axi_aclk} {
  set net [[$block findBTerm $port] getNet]
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set px [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
  set py [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
  lassign [root_place $zone_geometry $px $py] rx ry
  build_spine $clock $net $rx $ry [zone_loads $net]
}

# Each clock gate's output gets a tree of its own, which only a listed net
# gets. The names go as plain words, since a Tcl list would brace those that
# hold an escaped bracket.
set gate_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gate_nets [[$inst findITerm GCLK] getNet]
  }
}
puts "[llength $tap_nets] taps and [llength $gate_nets] clock gates"

clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list BUFx12_ASAP7_75t_L \
  -clk_nets [join [lmap net [concat $tap_nets $gate_nets] {$net getName}] " "] \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 60 \
  -repair_clock_nets -dont_use_dummy_load

# leaf buffers
# The builder left 34 leaf buffers 15 to 71 um from the middle of their
# registers, and the longest such leaf read 116 ps of clock slew at TT against
# the 60 ps limit. Each leaf buffer is therefore moved to its registers'
# centroid before legalization.
proc leaf_buffers {} {
  global block
  set leaves {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$output getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {[regexp {^(BUF|INV|ICG)} [[[$iterm getInst] getMaster] getName]]} {
        set xs {}
        break
      }
      set box [$iterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
    }
    if {![llength $xs]} {
      continue
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set box [$inst getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - $x) + abs(([$box yMin] + [$box yMax]) / 2.0 - $y)}]
    lappend leaves [list $inst $x $y $distance]
  }
  return $leaves
}

set moved 0
foreach leaf [leaf_buffers] {
  lassign $leaf inst x y distance
  if {$distance > 10 * $dbu} {
    set master [$inst getMaster]
    $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
    $inst setPlacementStatus PLACED
    incr moved
  }
}
puts "$moved leaf buffers moved to their registers"

# Each SRAM joins the leaf net of its old clock's tree whose driver stands
# nearest its clock pin.
proc leaf_nets {net} {
  set leaves {}
  set buffers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
      lappend buffers [$iterm getInst]
    }
  }
  if {![llength $buffers]} {
    return [list $net]
  }
  foreach buffer $buffers {
    set output [[$buffer findITerm Y] getNet]
    if {$output ne "NULL"} {
      lappend leaves {*}[leaf_nets $output]
    }
  }
  return $leaves
}

foreach sram $srams {
  set pin [$sram findITerm clk]
  set box [$pin getBBox]
  set sx [expr {([$box xMin] + [$box xMax]) / 2}]
  set sy [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach leaf [leaf_nets [dict get $macro_clocks [$sram getName]]] {
    foreach iterm [$leaf getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [[$iterm getInst] getBBox]
      set dx [expr {([$driver xMin] + [$driver xMax]) / 2}]
      set dy [expr {([$driver yMin] + [$driver yMax]) / 2}]
      set distance [expr {abs($dx - $sx) + abs($dy - $sy)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "no leaf net for [$sram getName]"
  }
  $pin connect $best
  puts [format "%s clocked from %s, driver %.1f um away" [$sram getName] [$best getName] [expr {double($best_distance) / $dbu}]]
}

# tile trunk
# A root buffer beside the clock pin drives one branch buffer for the four
# northern and one for the four southern tiles, and each tile's clock pin
# has a buffer of its own at the west edge of the tile, all in the west strip.
set clock_port [$block findBTerm clk]
set port_box [[lindex [$clock_port getBPins] 0] getBBox]
set strip_x [spine_x $zone_geometry west]
set trunk [clock_buffer_at tile_clock_root $strip_x [expr {double([$port_box yMin]) / $dbu}] [$clock_port getNet]]

set halves [list [lrange $tiles 0 3] [lrange $tiles 4 7]]
foreach half $halves side {north south} {
  set ys [lmap tile $half {[[$tile findITerm clk] getBBox] yMin}]
  set middle [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0 / $dbu}]
  set branch [clock_buffer_at tile_clock_$side $strip_x $middle $trunk]
  foreach tile $half {
    set pin [$tile findITerm clk]
    set box [$pin getBBox]
    $pin connect [clock_buffer_at [$tile getName]_clock [expr {double([$box xMin]) / $dbu - 4.0}] \
      [expr {double([$box yMin]) / $dbu}] $branch]
  }
}

adopt_region_buffers
detailed_placement
set distances [lmap leaf [leaf_buffers] {lindex $leaf 3}]
puts [format "leaf buffers after legalization: at most %.1f um from their registers' centroid" \
  [expr {[tcl::mathfunc::max {*}$distances] / $dbu}]]
write_db $::env(OUT)
