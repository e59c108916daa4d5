# Boundary buffers for the hand-off model.
#
# write_timing_model ends an output arc at the boundary cell's output and
# starts an input arc at the boundary cell's input, so the wire between that
# cell and the pin is in no arc. On the build of beca553 the model check found
# the hand-off Liberty's arcs 13 to 42 ps short of flat timing on the ports
# whose boundary cell stood 80 to 180 um from the pin (repeaters that repair
# had put on the long nets to the north edge), and within 6.4 ps on the ports
# whose buffer stood beside the pin. Each port whose boundary cell stands more
# than the given distance from its pin therefore gets a buffer beside the pin,
# after the driver for an input and before the pin for an output.
#
# Left out: the clock ports, whose trees start there, and ports on constant
# nets (a tie cell's output), which carry no arc.
#
# An output's driver then drives the long wire to the new buffer's input,
# which has a slew limit where the pin had none. In the first build with
# these buffers, the BUFx2 repeaters before s_axi_rdata[9] and [5] (129 and
# 79 um) reached 436 and 335 ps at their buffers' inputs at SS, against the
# limit of 320. Their drivers were then sized up to BUFx12f (28c5a98), and
# that build read 356, 326 and 324 ps at the inputs of place2692,
# boundary_buffer_7864 and wire1710: the incremental router had taken each
# new long net (107 to 240 um of wire) on M2 and M3 only, whose resistance
# sets the slew there. A BUFx6f halfway along each new net over 60 um
# (08b5214) left one pin, place2692/A at 354 ps, in a scratch route of that
# ECO. That net (net4701, 118 um) was not new: it feeds one of the drivers
# that had been sized up, and the ECO reroutes every net of a resized cell,
# so it lost the guides that had kept it under 260 ps before the ECO (read
# on the 9_2_route database of that build). Drivers are therefore left as
# they are, and each new net gets as many repeaters, evenly spaced between
# its driver and its farthest load, as keep every stretch within the given
# length.
#
# The first clean build with those (e8a58bb) read one pin over: the
# repeater on s_axi_rdata[5]'s net, 323.5 ps at SS. Its driver, a BUFx2 in
# the channel south of u_tile0, stands 60 um from it across the tile, and
# the router took the net west round the tile on M2 and M3: 145 um of wire,
# 26.8 fF. The straight line between two cells is no measure of the route
# where a tile stands between them. A driver weaker than
# the repeater therefore gets a repeater beside it as well, so that every
# stretch is driven by a BUFx6f at least, and the driver itself is neither
# resized nor moved.
#
# write_timing_model times each output's arc with every other output
# unloaded, so an output whose net also leads to another output gives that
# output an arc that misses its load. In the build of 5e0c9ea, s_axi_awready
# and s_axi_wready shared one net, driven by a BUFx3 (place2745) beside
# s_axi_awready; the ECO put s_axi_wready's boundary buffer 94 um away, fed
# by repeaters from that net. The model's s_axi_wready arc was 36 ps earlier
# than flat timing at SS, and the same session with every output unloaded
# read s_axi_wready's arrival at 853.0 ps, the model's own figure, against
# 904.1 ps with the outputs' 10 fF. An output whose net carries another
# output, or a cell whose combinational fanout reaches one, therefore gets a
# buffer beside its pin as well, which leaves its net to the pin alone.

proc boundary_cell_distance {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set output [expr {[$bterm getIoType] eq "OUTPUT"}]
  set farthest 0
  foreach iterm [[$bterm getNet] getITerms] {
    if {$output ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    if {!$found} {
      set location [[$iterm getInst] getLocation]
      lassign $location pin_x pin_y
    }
    set farthest [expr {max($farthest, abs($pin_x - $x) + abs($pin_y - $y))}]
  }
  return [list $farthest $x $y]
}

# the names of sequential cells and macros, whose outputs no combinational
# path crosses
proc path_stops_at {master} {
  return [expr {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC_DFF)} [$master getName]]}]
}

# 1 where an output's net carries another output, or a load whose
# combinational fanout reaches another output
proc shared_output {bterm} {
  if {[$bterm getIoType] ne "OUTPUT"} {
    return 0
  }
  set seen [dict create]
  set queue [list [$bterm getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach other [$net getBTerms] {
      if {[$other getIoType] eq "OUTPUT" && [$other getName] ne [$bterm getName]} {
        return 1
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [path_stops_at [[$iterm getInst] getMaster]]} {
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return 0
}

proc constant_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# repeaters along a net whose farthest load stands more than $repeat_um from
# its driver, evenly spaced so that no stretch is longer than that, and one
# beside a weak driver; returns the net, that distance and the number of
# repeaters, or ""
proc repeat_long_net {net repeat_um master} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || ![llength $loads]} {
    error "[$net getName]: no driver or no load to repeat between"
  }
  lassign [$driver getAvgXY] - x0 y0
  set farthest 0
  foreach load $loads {
    lassign [$load getAvgXY] - x y
    set distance [expr {abs($x - $x0) + abs($y - $y0)}]
    if {$distance > $farthest} {
      set farthest $distance
      set far $load
      set x1 $x
      set y1 $y
    }
  }
  if {$farthest <= $repeat_um * $units} {
    return ""
  }
  set count [expr {int(ceil(double($farthest) / ($repeat_um * $units))) - 1}]
  set name [$net getName]
  # a driver weaker than the repeater (or a block's pin) gets one more
  # repeater beside it, which drives the first stretch in its place
  set first 1
  if {[drive_strength [[$driver getInst] getMaster]] < [drive_strength [[ord::get_db] findMaster $master]]} {
    set first 0
  }
  # before the farthest load alone, so that a pin beside the driver on the
  # same net keeps its boundary cell there; the repeater nearest the load
  # goes in first, and each next one before the input of the one before
  set target $far
  for {set i $count} {$i >= $first} {incr i -1} {
    set fraction [expr {double($i) / ($count + 1)}]
    set location [list [expr {($x0 + ($x1 - $x0) * $fraction) / $units}] \
                       [expr {($y0 + ($y1 - $y0) * $fraction) / $units}]]
    set target_pin [get_pins "[[$target getInst] getName]/[[$target getMTerm] getName]"]
    insert_buffer -load_pins $target_pin -buffer_cell [lindex [get_lib_cells */$master] 0] -location $location \
      -buffer_name boundary_repeater_ -net_name boundary_repeated_
    set repeater ""
    foreach iterm [[$target getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set repeater [$iterm getInst]
      }
    }
    if {$repeater eq "" || ![string match boundary_repeater_* [$repeater getName]]} {
      error "$name: no repeater drives [[$target getInst] getName] after insert_buffer"
    }
    set target [$repeater findITerm A]
  }
  return "$name [format %.1f [expr {double($farthest) / $units}]] um, [expr {$count + 1 - $first}]"
}

# the drive of a standard cell, from its name (BUFx2, BUFx6f, AO21x1: 2, 6,
# 1); 0 for a fractional drive (xp5) and for a block
proc drive_strength {master} {
  if {[regexp {x(\d+)f?_ASAP7_} [$master getName] -> drive]} {
    return $drive
  }
  return 0
}

# $limit_um: the largest distance in um from a pin to its boundary cells
# $master: the buffer
# $repeat_um, $repeater: the longest stretch of a new net without a
# repeater, and the repeater's cell
proc buffer_far_ports {limit_um master repeat_um repeater} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set core [$block getCoreArea]
  set width [[[ord::get_db] findMaster $master] getWidth]
  set height [[[ord::get_db] findMaster $master] getHeight]
  set buffered {}
  set repeaters {}
  foreach name [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]] {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || $name in $clock_ports || [constant_net $net]} {
      continue
    }
    if {[$bterm getIoType] ni {INPUT OUTPUT}} {
      error "$name: boundary buffers serve inputs and outputs, not [$bterm getIoType]"
    }
    lassign [boundary_cell_distance $bterm] distance x y
    set shared [shared_output $bterm]
    if {$distance <= $limit_um * $units && !$shared} {
      continue
    }
    set x [expr {min(max($x - $width / 2, [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max($y - $height / 2, [$core yMin]), [$core yMax] - $height)}]
    set location [list [expr {double($x) / $units}] [expr {double($y) / $units}]]
    # insert_buffer appends a number to each name
    set arguments [list -buffer_cell [lindex [get_lib_cells */$master] 0] -location $location \
      -buffer_name boundary_buffer_ -net_name boundary_net_]
    if {[$bterm getIoType] eq "INPUT"} {
      # after the port, before all of its loads
      insert_buffer -net [get_nets [$net getName]] {*}$arguments
      set long_net [[[$block findBTerm $name] getNet] getITerms]
      set long_net [[[[lindex $long_net 0] getInst] findITerm Y] getNet]
    } else {
      # before this output alone, since a net may drive cells or other
      # outputs as well
      insert_buffer -load_pins [get_ports $name] {*}$arguments
      set long_net [[[[lindex [[$bterm getNet] getITerms] 0] getInst] findITerm A] getNet]
    }
    set repeated [repeat_long_net $long_net $repeat_um $repeater]
    if {$repeated ne ""} {
      lappend repeaters $repeated
    }
    lappend buffered [format "%s %.1f %s" $name [expr {double($distance) / $units}] \
      [expr {$shared ? "shared" : "far"}]]
  }
  puts "boundary buffers: [llength $buffered] ports had their boundary cell more than $limit_um um away or shared their net"
  foreach entry $buffered {
    lassign $entry name distance reason
    puts "  boundary buffer on $name, boundary cell $distance um from the pin[expr {$reason eq "shared" ? ", net shared with another output's path" : ""}]"
  }
  # every output's net now leads to no other output
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![constant_net $net] && [shared_output $bterm]} {
      error "[$bterm getName]: its net still leads to another output after the boundary buffers"
    }
  }
  puts "new nets longer than $repeat_um um, with their repeaters: [llength $repeaters]"
  foreach entry $repeaters {
    puts "  repeater on $entry"
  }
  return [llength $buffered]
}
