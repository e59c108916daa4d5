# Scan chains 16 to 19 ordered again once the clock tree stands.
#
# The chains are stitched by place before the tree (7_scan), and a shift link
# whose two flops hang on different clock branches carries their skew. On the
# balanced tree of 8_2_balance at FF with placement parasitics, 814 of the
# top's SI pins were short of the 8 ps hold margin. Every one of them lay on a
# link between two branches: none of the 2,773 links inside one leaf net was
# short, 101 of 2,677 between leaves of one branch, and 711 of 2,455 between
# branches (a branch ends at a clock gate or at a zone's tap). Each short link
# takes one or more hold buffers, and the instance count is bound.
#
# Here each chain keeps its flops, its first flop and its last flop. Between
# them the flops are taken branch by branch, leaf by leaf inside a branch, and
# by place inside a leaf, so that a chain changes branch only as often as it
# meets a new one. The old links' buffers that then drive nothing are removed,
# and repair_design buffers the new links.

source $::env(TIC_ROOT)/flow/common/scan_stitch.tcl

# The clock branch of a flop: the clock gate or zone tap that its clock pin
# hangs from, through the tree's buffers.
proc clock_branch {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} {
      return "port [$net getName]"
    }
    set cell [$driver getInst]
    if {[string match ICG* [[$cell getMaster] getName]] || [string match *_tap_* [$cell getName]]} {
      return [$cell getName]
    }
    set input [$cell findITerm A]
    if {$input eq "NULL" || $input eq ""} {
      return [$cell getName]
    }
    set net [$input getNet]
  }
  error "no clock branch found for [$inst getName]"
}

proc is_buffer {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

# The SI pins that a net reaches through buffers.
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found $iterm
      } elseif {[is_buffer $inst]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

# The flops of a chain, in shift order from its scan_in port.
proc trace_chain {chain} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set order {}
  while 1 {
    set loads [scan_loads $net]
    if {[llength $loads] == 0} {
      break
    }
    if {[llength $loads] > 1} {
      error "chain $chain forks after [llength $order] flops: [join [lmap l $loads {[[$l getInst] getName]}] {, }]"
    }
    set inst [[lindex $loads 0] getInst]
    lappend order $inst
    set net [[$inst findITerm QN] getNet]
    if {[llength $order] > 100000} {
      error "chain $chain does not end"
    }
  }
  return $order
}

# Points {x y item} in bands of the given height, west to east in one band and
# east to west in the next, from the north or the south end.
proc snake {points band_height from_north} {
  set bands {}
  foreach point $points {
    lassign $point x y item
    dict lappend bands [expr {int(floor($y / $band_height))}] [list $x $item]
  }
  set keys [lsort -integer [dict keys $bands]]
  if {$from_north} {
    set keys [lreverse $keys]
  }
  set order {}
  set east 0
  foreach key $keys {
    set sorted [lsort -integer -index 0 [dict get $bands $key]]
    if {$east} {
      set sorted [lreverse $sorted]
    }
    foreach entry $sorted {
      lappend order [lindex $entry 1]
    }
    set east [expr {!$east}]
  }
  return $order
}

proc centroid {insts} {
  set sx 0
  set sy 0
  foreach inst $insts {
    lassign [centre $inst] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  list [expr {$sx / [llength $insts]}] [expr {$sy / [llength $insts]}]
}

proc link_length {order} {
  set link 0
  set previous [lindex $order 0]
  foreach inst [lrange $order 1 end] {
    lassign [centre $previous] x0 y0
    lassign [centre $inst] x1 y1
    set link [expr {$link + abs($x1 - $x0) + abs($y1 - $y0)}]
    set previous $inst
  }
  return $link
}

proc branch_changes {order} {
  set changes 0
  set previous [clock_branch [lindex $order 0]]
  foreach inst [lrange $order 1 end] {
    set branch [clock_branch $inst]
    if {$branch ne $previous} {
      incr changes
    }
    set previous $branch
  }
  return $changes
}

# The chain's middle flops branch by branch, leaf by leaf and by place.
proc order_by_clock {flops from_north} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set branches {}
  foreach inst $flops {
    dict lappend branches [clock_branch $inst] $inst
  }
  set branch_points {}
  dict for {branch members} $branches {
    lappend branch_points [concat [centroid $members] [list $branch]]
  }
  set order {}
  foreach branch [snake $branch_points [expr {round(21.6 * $dbu)}] $from_north] {
    set leaves {}
    foreach inst [dict get $branches $branch] {
      dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set leaf_points {}
    dict for {leaf members} $leaves {
      lappend leaf_points [concat [centroid $members] [list $leaf]]
    }
    foreach leaf [snake $leaf_points [expr {round(10.8 * $dbu)}] $from_north] {
      set points [lmap inst [dict get $leaves $leaf] {concat [centre $inst] [list $inst]}]
      lappend order {*}[snake $points [expr {round(10.8 * $dbu)}] $from_north]
    }
  }
  return $order
}

# Buffers that drove only the old links, from the nets that the links left.
proc remove_dead_buffers {nets} {
  set removed 0
  set destroyed {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $destroyed $net] || [llength [$net getBTerms]]} {
      continue
    }
    set loads [lmap pin [$net getITerms] {if {[$pin isInputSignal]} {set pin} else continue}]
    if {[llength $loads]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq "" || ![is_buffer [$driver getInst]]} {
      continue
    }
    set inst [$driver getInst]
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    dict set destroyed $net 1
    incr removed
    if {$input ne "NULL"} {
      lappend nets $input
    }
  }
  return $removed
}

# chain, and whether its flops run from the north end (as stitched)
proc reorder_scan_chains {chains} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set left {}
  foreach {chain from_north} $chains {
    set old [trace_chain $chain]
    if {[llength $old] < 3} {
      error "chain $chain holds [llength $old] flops"
    }
    set first [lindex $old 0]
    set last [lindex $old end]
    set middle [order_by_clock [lrange $old 1 end-1] $from_north]
    set new [concat [list $first] $middle [list $last]]
    if {[llength [lsort -unique $new]] != [llength $old]} {
      error "chain $chain: the new order holds [llength [lsort -unique $new]] flops, not [llength $old]"
    }
    set old_changes [branch_changes $old]
    set old_length [link_length $old]
    foreach inst [lrange $old 1 end] {
      set scan_input [$inst findITerm SI]
      lappend left [$scan_input getNet]
      $scan_input disconnect
    }
    set previous $first
    foreach inst [lrange $new 1 end] {
      [$inst findITerm SI] connect [[$previous findITerm QN] getNet]
      set previous $inst
    }
    set traced [trace_chain $chain]
    if {$traced ne $new} {
      error "chain $chain: the traced order differs from the one stitched"
    }
    puts [format "chain %d reordered: %d flops, %d branch changes (were %d), %.0f um of links (were %.0f), first %s, last %s" \
      $chain [llength $new] [branch_changes $new] $old_changes \
      [expr {double([link_length $new]) / $dbu}] [expr {double($old_length) / $dbu}] \
      [$first getName] [$last getName]]
  }
  # by name, since a handle's text holds its address and the removal order
  # sets the IDs that later cells take
  set left [lmap name [lsort -unique [lmap net $left {$net getName}]] {$block findNet $name}]
  puts "scan reorder: [remove_dead_buffers $left] buffers of the old links removed"
}
