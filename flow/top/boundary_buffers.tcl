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
# limit of 320. A buffer that drives such a wire over more than the second
# distance is therefore given the drive of a BUFx12f, of its own threshold
# flavour. Every such driver on this top is a buffer; any other cell stops
# the stage.
#
# With those drivers, the second build still read 356, 326 and 324 ps at SS
# at the inputs of place2692, boundary_buffer_7864 and wire1710: the
# incremental router had taken each new long net (107 to 240 um of wire) on
# M2 and M3 only, whose resistance sets the slew there. A long new net
# therefore also gets a repeater halfway between its driver and its farthest
# load, which quarters each half's wire delay.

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

proc constant_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# an output's driver, sized up to a BUFx12f if it is a weaker buffer
proc strengthen_driver {net port_name} {
  set drivers [lmap iterm [$net getITerms] {if {[$iterm isOutputSignal]} {set iterm} else continue}]
  if {[llength $drivers] != 1} {
    error "$port_name: [llength $drivers] drivers on [$net getName]"
  }
  set inst [[lindex $drivers 0] getInst]
  set master [[$inst getMaster] getName]
  if {![regexp {^BUFx(\d+)f?_ASAP7_75t_(R|L|SL)$} $master -> drive flavour]} {
    error "$port_name: driven by [$inst getName] ($master), which is no buffer to size up"
  }
  if {$drive >= 12} {
    return ""
  }
  set strong [[ord::get_db] findMaster BUFx12f_ASAP7_75t_$flavour]
  if {$strong eq "NULL"} {
    error "no master BUFx12f_ASAP7_75t_$flavour"
  }
  $inst swapMaster $strong
  return "[$inst getName] $master to BUFx12f_ASAP7_75t_$flavour"
}

# a repeater halfway along a net whose farthest load stands more than
# $repeat_um from its driver; returns the net and that distance, or ""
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
  # before the farthest load alone, so that a pin beside the driver on the
  # same net keeps its boundary cell there
  set location [list [expr {($x0 + $x1) / 2.0 / $units}] [expr {($y0 + $y1) / 2.0 / $units}]]
  set far_pin [get_pins "[[$far getInst] getName]/[[$far getMTerm] getName]"]
  insert_buffer -load_pins $far_pin -buffer_cell [lindex [get_lib_cells */$master] 0] -location $location \
    -buffer_name boundary_repeater_ -net_name boundary_repeated_
  return "[$net getName] [format %.1f [expr {double($farthest) / $units}]] um"
}

# $limit_um: the largest distance in um from a pin to its boundary cells
# $master: the buffer
# $strong_um: the distance over which an output's driver is sized up
# $repeat_um, $repeater: the longest new net without a repeater, and its cell
proc buffer_far_ports {limit_um master strong_um repeat_um repeater} {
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
  set strengthened {}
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
    if {$distance <= $limit_um * $units} {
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
      if {$distance > $strong_um * $units} {
        set resized [strengthen_driver $net $name]
        if {$resized ne ""} {
          lappend strengthened $resized
        }
      }
      insert_buffer -load_pins [get_ports $name] {*}$arguments
      set long_net [[[[lindex [[$bterm getNet] getITerms] 0] getInst] findITerm A] getNet]
    }
    set repeated [repeat_long_net $long_net $repeat_um $repeater]
    if {$repeated ne ""} {
      lappend repeaters $repeated
    }
    lappend buffered [format "%s %.1f" $name [expr {double($distance) / $units}]]
  }
  puts "boundary buffers: [llength $buffered] ports had their boundary cell more than $limit_um um away"
  foreach entry $buffered {
    puts "  boundary buffer on [lindex $entry 0], boundary cell [lindex $entry 1] um from the pin"
  }
  puts "drivers sized up, of outputs more than $strong_um um from their pins: [llength $strengthened]"
  foreach entry $strengthened {
    puts "  sized up $entry"
  }
  puts "repeaters halfway along the new nets longer than $repeat_um um: [llength $repeaters]"
  foreach entry $repeaters {
    puts "  repeater on $entry"
  }
  return [llength $buffered]
}
