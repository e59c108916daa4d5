# clock port that reaches a register, traced back through buffers, inverters and clock gates
proc clock_source {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$cell findITerm CLK]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set iterm [$cell findITerm A]
    } else {
      return "[$cell getName]/[[$driver getMTerm] getName]"
    }
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Flops are taken in columns from west to east, down one column and up the
# next, so that no link is much longer than a column is high. The first column
# starts at the end nearer the chain's input pin.
proc order_by_columns {flops column_width start_north} {
  set columns {}
  foreach inst $flops {
    lassign [centre $inst] x y
    dict lappend columns [expr {$x / $column_width}] [list $y $inst]
  }
  set order {}
  set down $start_north
  foreach column [lsort -integer [dict keys $columns]] {
    set sorted [lsort -integer -index 0 [dict get $columns $column]]
    if {$down} {
      set sorted [lreverse $sorted]
    }
    foreach entry $sorted {
      lappend order [lindex $entry 1]
    }
    set down [expr {!$down}]
  }
  return $order
}

# Links the flops in order: SI of the first takes the input net, SI of each
# later one the QN of the one before, and every SE the enable. Returns the net
# of the last QN.
proc stitch_chain {flops input_net enable_net} {
  set block [ord::get_db_block]
  set previous $input_net
  foreach inst $flops {
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
      error "[$inst getName]/SI is already connected"
    }
    $scan_input connect $previous
    [$inst findITerm SE] connect $enable_net
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName].scan_link"]
      $output connect $previous
    }
  }
  return $previous
}

# A port buffer beside its pin. An input port's net feeds the buffer and the
# returned net, named after the buffer, carries its output. An output port's
# net is driven by the buffer from the given net.
proc port_buffer {port master name {source NULL}} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set pin [lindex [$port getBPins] 0]
  set box [$pin getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  if {[$port getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect [$port getNet]
    set net [odb::dbNet_create $block ${name}_out]
    [$buffer findITerm Y] connect $net
    return $net
  }
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect [$port getNet]
  return [$port getNet]
}

# Output ports that the RTL tied low until the chains exist get a net of their
# own each, and the tie cells that fed only them are removed.
proc free_tied_ports {ports} {
  set block [ord::get_db_block]
  set old_nets {}
  foreach port $ports {
    set net [$port getNet]
    if {$net ne "NULL"} {
      lappend old_nets $net
      $port disconnect
    }
  }
  # by name, since a handle's text holds its address and the removal order
  # sets the IDs that later cells and nets take
  foreach name [lsort -unique [lmap net $old_nets {$net getName}]] {
    set net [$block findNet $name]
    if {[llength [$net getBTerms]]} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![string match TIE* [[$inst getMaster] getName]]} {
        error "[$net getName] is driven by [$inst getName], not by a tie cell"
      }
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
  }
  foreach port $ports {
    set net [$block findNet [$port getName]]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [$port getName]]
    }
    $port connect $net
  }
}
