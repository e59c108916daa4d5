source $::env(TIC_ROOT)/flow/top/corners.tcl

read_db $::env(IN)
read_top_corners {SS FF}
source $platform/setRC.tcl
set_dont_use $top_dont_use
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set tiles [instances_of tic_tile]

# Port budgets count from the mean clock arrival, which exists only now, so
# the constraints are read again before any repair.
set ::clock_tree_built 1
read_sdc $top_sdc
estimate_parasitics -placement

# Balancing against the register tree
# The tiles' trunk and the axi_clk tree, which arrives from a port of its own,
# are delayed at their roots by chains of buffers until they meet their
# targets at SS: the tiles' clock pins lead the mean register arrival of clk
# by the tiles' insertion delay, which their views give as
# max_clock_tree_path, and the axi_clk registers meet the clk registers'
# mean, since the two clocks are timed as synchronous.
set view [open $tile_views/tic_tile_SS.lib]
if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} [read $view] -> insertion]} {
  error "no max_clock_tree_path in the tile's SS view"
}
close $view

proc mean_arrival {clock} {
  sta::time_sta_ui [dict get [lindex [::clock_arrival::measure $clock] 2] SS]
}

proc tile_arrival {} {
  global tiles
  set sum 0.0
  foreach tile $tiles {
    set vertex [lindex [[sta::find_pin [$tile getName]/clk] vertices] 0]
    set sum [expr {$sum + [dict get [::clock_arrival::at_vertex $vertex rise] clk SS]}]
  }
  sta::time_sta_ui [expr {$sum / [llength $tiles]}]
}

# A chain of count buffers between the net of the given pins and the pins.
set delay_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
proc insert_delay {pins count name} {
  global block delay_buffer
  set source [[lindex $pins 0] getNet]
  set location [[[lindex $pins 0] getInst] getLocation]
  foreach pin $pins {
    $pin disconnect
  }
  set first [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] ${name}_*]]
  for {set index $first} {$index < $first + $count} {incr index} {
    set buffer [odb::dbInst_create $block $delay_buffer ${name}_$index]
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_${index}_out]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $output
    set source $output
  }
  foreach pin $pins {
    $pin connect $source
  }
}

# Each round inserts as many buffers as the gap holds at the delay that the
# last round measured for one buffer.
proc balance_root {title pins name measure target_proc} {
  set per_buffer 24.0
  for {set round 0} {$round < 4} {incr round} {
    set target [$target_proc]
    set arrival [$measure]
    set gap [expr {$target - $arrival}]
    puts [format "%s, round %d: %.1f ps against a target of %.1f ps" $title $round $arrival $target]
    set count [expr {int(floor($gap / $per_buffer))}]
    if {$gap < 10.0 || $count < 1} {
      return
    }
    insert_delay $pins $count $name
    detailed_placement
    estimate_parasitics -placement
    $target_proc
    set per_buffer [expr {max(10.0, ([$measure] - $arrival) / $count)}]
  }
}

# The tiles come 12 ps after that, which hold from the tiles to the transport
# registers needs (-39 ps at FF without it) and hold into the tiles can spare
# (13 ps at their scan inputs, 28 ps at data inputs).
proc tile_target {} {
  global insertion
  expr {[mean_arrival clk] - $insertion + 12.0}
}

# Balancing the zones and the clock gates
# Each tap of registers and each clock gate is the root of a group of
# registers. The builder balances none of them against the others, so each
# root is delayed by a chain of buffers until its group's mean arrival at SS
# meets that of the latest group, clk's and axi_clk's alike. Each round
# measures all groups, inserts every chain at once, legalizes and measures
# again.
proc registers_below {net} {
  set found {}
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} {
      continue
    }
    set inst [$pin getInst]
    set master [$inst getMaster]
    if {[regexp {^(BUF|INV)} [$master getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[registers_below $output]
      }
    } elseif {![string match ICG* [$master getName]] && ![$master isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

# the clock pins of the SRAMs below a net, through buffers
proc srams_below {net} {
  set found {}
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} {
      continue
    }
    set master [[$pin getInst] getMaster]
    if {[regexp {^(BUF|INV)} [$master getName]]} {
      set output [[[$pin getInst] findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[srams_below $output]
      }
    } elseif {[$master getName] eq "fakeram7_128x64"} {
      lappend found $pin
    }
  }
  return $found
}

# {name root_pin registers sram_pins}
# An SRAM's clock gate has the SRAM alone below it, and its group's arrival is
# that of the SRAM's clock pin, so that the SRAM keeps the registers' mean as
# it did on a leaf of the register tree.
proc clock_groups {} {
  global block
  set groups {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^(clk|axi_clk)_tap_registers_} $name]} {
      lappend groups [list $name [$inst findITerm A] [registers_below [[$inst findITerm Y] getNet]] {}]
    } elseif {[string match ICG* [[$inst getMaster] getName]]} {
      set gated [[$inst findITerm GCLK] getNet]
      lappend groups [list $name [$inst findITerm CLK] [registers_below $gated] [srams_below $gated]]
    }
  }
  return $groups
}

# the mean arrival of each group at SS in ps, in the order of the groups
proc group_means {groups} {
  mean_arrival clk
  set arrivals {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      dict set arrivals [sta::sta_to_db_inst [$pin instance]] [dict get $corners SS]
    }
  }
  set means {}
  foreach group $groups {
    lassign $group name root registers srams
    set sum 0.0
    set count 0
    foreach inst $registers {
      if {[dict exists $arrivals $inst]} {
        set sum [expr {$sum + [dict get $arrivals $inst]}]
        incr count
      }
    }
    foreach pin $srams {
      set vertex [lindex [[sta::find_pin [[$pin getInst] getName]/[[$pin getMTerm] getName]] vertices] 0]
      set sum [expr {$sum + [dict get [::clock_arrival::at_vertex $vertex rise] clk SS]}]
      incr count
    }
    if {!$count} {
      error "no register of $name has a clock arrival"
    }
    lappend means [sta::time_sta_ui [expr {$sum / $count}]]
  }
  return $means
}

# the tap of clock gates that feeds a gate's clock pin
proc gate_tap {pin} {
  while {1} {
    set driver ""
    foreach other [[$pin getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
      return ""
    }
    if {[regexp {_tap_gates?_} [$driver getName]]} {
      return $driver
    }
    set pin [$driver findITerm A]
  }
}

# The target is the latest group's mean, and stays where the first round found
# it, so that a group that comes out late does not pull the others after it.
# The first round delays each tap of clock gates by the least that its gates
# need, so that the gates behind it share one chain, and the later rounds
# delay single groups.
proc balance_groups {} {
  global block
  set groups [clock_groups]
  set per_buffer 22.0
  set means [group_means $groups]
  set target [tcl::mathfunc::max {*}$means]
  set total 0

  set needs {}
  foreach group $groups mean $means {
    lassign $group name root registers
    if {[string match ICG* [[[$root getInst] getMaster] getName]]} {
      set tap [gate_tap $root]
      if {$tap ne ""} {
        set gap [expr {$target - $mean}]
        if {![dict exists $needs $tap] || $gap < [dict get $needs $tap]} {
          dict set needs $tap $gap
        }
      }
    }
  }
  # a tenth short, since a long chain came out up to 35 ps late at 22 ps a buffer
  dict for {tap gap} $needs {
    set count [expr {int(floor(0.9 * $gap / $per_buffer))}]
    if {$count > 0} {
      insert_delay [list [$tap findITerm A]] $count [$tap getName]_delay
      incr total $count
    }
  }
  puts [format "clock groups: %d groups, means %.1f to %.1f ps, %d buffers at %d gate taps" \
    [llength $groups] [tcl::mathfunc::min {*}$means] $target $total [dict size $needs]]
  adopt_region_buffers
  detailed_placement
  estimate_parasitics -placement

  set counts {}
  set last {}
  for {set round 1} {$round < 5} {incr round} {
    set means [group_means $groups]
    if {[llength $counts]} {
      set sum 0.0
      set buffers 0
      foreach mean $means before $last count $counts {
        if {$count > 0} {
          set sum [expr {$sum + $mean - $before}]
          incr buffers $count
        }
      }
      if {$buffers} {
        set per_buffer [expr {max(10.0, $sum / $buffers)}]
      }
    }
    set counts {}
    set inserted 0
    set index 0
    foreach group $groups mean $means {
      lassign $group name root registers
      set gap [expr {$target - $mean}]
      set count [expr {int(floor(($round == 1 ? 0.9 * $gap : $gap) / $per_buffer + 0.5))}]
      if {$gap < 10.0} {
        set count 0
      }
      if {$count > 0} {
        insert_delay [list $root] $count clock_delay_$index
        incr inserted $count
      }
      lappend counts $count
      incr index
    }
    incr total $inserted
    puts [format "clock groups, round %d: means %.1f to %.1f ps against %.1f ps, %d buffers of %.1f ps" $round \
      [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] $target $inserted $per_buffer]
    if {!$inserted} {
      break
    }
    set last $means
    adopt_region_buffers
    detailed_placement
    estimate_parasitics -placement
  }
  foreach group $groups mean [group_means $groups] {
    puts [format "clock group %-70s %5d registers, mean %.1f ps" [lindex $group 0] [llength [lindex $group 2]] $mean]
  }
  puts "clock groups: $total delay buffers"
}

balance_groups

set root [$block findInst tile_clock_root]
balance_root "tile trunk" [list [$root findITerm A]] tile_clock_delay tile_arrival tile_target

report_stage "after the tree"

global_connect
connect_region_supply
write_db $::env(OUT)
