source $::env(TIC_ROOT)/flow/common/scan.tcl
source $::env(SETTINGS)

read_db $::env(DB)

set block [ord::get_db_block]
set design [$block getName]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc judge {passed item text} {
  global failures
  if {$passed} {
    puts "PASS $item: $text"
  } else {
    puts "FAIL $item: $text"
    incr failures
  }
}

proc microns {value} {
  global dbu
  expr {double($value) / $dbu}
}

proc area {box} {
  expr {[microns [$box dx]] * [microns [$box dy]]}
}

proc inside {inner outer} {
  expr {[$inner xMin] >= [$outer xMin] && [$inner yMin] >= [$outer yMin] &&
        [$inner xMax] <= [$outer xMax] && [$inner yMax] <= [$outer yMax]}
}

proc layer_number {name} {
  string range $name 1 end
}

# the specification's rules for each level
if {$design eq "tic_tile"} {
  set allowed_top_layer M6
  set allowed_supply_layer M6
  set pin_sides {{* input west} {* output east}}
  set optional_pins {}
} elseif {$design eq "tic_top"} {
  set allowed_top_layer M7
  set allowed_supply_layer M9
  set pin_sides {{adc_* input west} {jtx_* output east} {clk input west} {rst_n input west}
                 {s_axi_* * north} {scan_en * north} {scan_in* * north} {scan_out* * north}
                 {test_* * north} {cal_pgood input north}}
  set optional_pins {test_*}
} else {
  error "no floorplan rules for $design"
}

set cells {}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } elseif {[[$inst getMaster] isCore]} {
    lappend cells $inst
  }
}

# utilization
set cell_area 0.0
foreach inst [concat $cells $macros] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set used [expr {$cell_area / [area $core]}]
set report [format "%.1f%% of %.0f um2 of core" [expr {100 * $used}] [area $core]]
if {$design eq "tic_tile"} {
  # The tree, hold buffers and repair still add to a placed tile, so it may lie
  # below the target by that growth but never above it.
  judge [expr {$used <= 0.58 && $used >= 0.58 / 1.35}] utilization $report
  judge [expr {$utilization == 0.58}] utilization_setting "the flow sizes the core for $utilization"
} else {
  puts "INFO utilization: $report"
}

# keep-outs
set outside {}
foreach inst $cells {
  if {[$inst isPlaced] && ![inside [$inst getBBox] $core]} {
    lappend outside [$inst getName]
  }
}
judge [expr {[llength $outside] == 0}] core "[llength $outside] cells outside the core [lrange $outside 0 4]"

set halo [expr {[info exists macro_halo] ? round($macro_halo * $dbu) : 0}]
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  set intruders 0
  foreach inst $cells {
    set cell [$inst getBBox]
    if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
      incr intruders
    }
  }
  judge [expr {$intruders == 0}] halo/[$macro getName] "$intruders cells within [microns $halo] um"
}

if {$design eq "tic_top"} {
  set column [lsort -integer -decreasing -index 0 [lmap tile $macros {
    if {[[$tile getMaster] getName] ne "tic_tile"} continue
    list [[$tile getBBox] yMin] $tile
  }]]
  for {set index 1} {$index < [llength $column]} {incr index} {
    set upper [lindex $column [expr {$index - 1}] 1]
    set lower [lindex $column $index 1]
    set gap [microns [expr {[[$upper getBBox] yMin] - [[$lower getBBox] yMax]}]]
    judge [expr {$gap >= 0 && $gap <= 10.0}] channel/[$lower getName] [format "%.2f um below [$upper getName]" $gap]
  }
}

# pin sides
proc side {box} {
  global die
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box yMin] <= [$die yMin]} { return south }
  return inside
}

set misplaced {}
set placed_pins 0
set matched [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set name [$bterm getName]
  set direction [string tolower [$bterm getIoType]]
  foreach rule $pin_sides {
    lassign $rule pattern rule_direction wanted
    if {[string match $pattern $name] && [string match $rule_direction $direction]} {
      dict incr matched $rule
      foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
          incr placed_pins
          if {[side $box] ne $wanted} {
            lappend misplaced "$name ([side $box], not $wanted)"
          }
        }
      }
      if {![llength [$bterm getBPins]]} {
        lappend misplaced "$name (not placed)"
      }
      break
    }
  }
}
judge [expr {[llength $misplaced] == 0}] pin_sides "$placed_pins pin shapes, misplaced: [lrange $misplaced 0 4]"

# a rule that matches no port would pass a renamed bus unchecked
set unmatched {}
foreach rule $pin_sides {
  if {![dict exists $matched $rule] && [lindex $rule 0] ni $optional_pins} {
    lappend unmatched [lrange $rule 0 1]
  }
}
judge [expr {[llength $unmatched] == 0}] pin_rules "[llength $pin_sides] rules, matching no port: $unmatched"

# macro orientation
foreach macro $macros {
  if {[[$macro getMaster] getName] ne "tic_tile"} {
    continue
  }
  set orient [$macro getOrient]
  judge [expr {$orient in {R0 MX}}] orientation/[$macro getName] $orient
}

# scan
set plain {}
set scan 0
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[scan_twin $master] ne "" || [string match DFF* $master]} {
    lappend plain [$inst getName]
  } elseif {[string match SDF* $master]} {
    incr scan
  }
}
judge [expr {[llength $plain] == 0}] scan "$scan scan flops, [llength $plain] plain flops [lrange $plain 0 4]"

# metal
judge [expr {$top_layer eq $allowed_top_layer}] routing_setting "the flow routes up to $top_layer"
if {[info exists supply_pin_layer]} {
  judge [expr {$supply_pin_layer eq $allowed_supply_layer}] supply_setting "the supply pins are set on $supply_pin_layer"
}

set too_high {}
foreach bterm [$block getBTerms] {
  set limit [expr {[$bterm getSigType] eq "SIGNAL" ? $allowed_top_layer : $allowed_supply_layer}]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[layer_number [[$box getTechLayer] getName]] > [layer_number $limit]} {
        lappend too_high [$bterm getName]
      }
    }
  }
}
foreach net [$block getNets] {
  set limit [expr {[$net isSpecial] ? $allowed_supply_layer : $allowed_top_layer}]
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [layer_number [[$wire getTechLayer] getName]] > [layer_number $limit]} {
        lappend too_high [$net getName]
        break
      }
    }
  }
}
set too_high [lsort -unique $too_high]
judge [expr {[llength $too_high] == 0}] layers "[llength $too_high] pins or nets above their layer [lrange $too_high 0 4]"

if {$design eq "tic_tile"} {
  set supply_layers {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
          lappend supply_layers [[$box getTechLayer] getName]
        }
      }
    }
  }
  set supply_layers [lsort -unique $supply_layers]
  judge [expr {$supply_layers eq $allowed_supply_layer}] supply_pins "supply pins on $supply_layers"
}

# supplies
set open {}
foreach inst [concat $cells $macros] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
judge [expr {[llength $open] == 0}] supply_pins_connected "[llength $open] open supply pins [lrange $open 0 4]"

foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    judge [expr {![catch {check_power_grid -net [$net getName]} result] && $result == 1}] grid/[$net getName] "check_power_grid"
  }
}

puts [expr {$failures ? "FLOORPLAN CHECK FAIL $design: $failures failed" : "FLOORPLAN CHECK PASS $design"}]
exit [expr {$failures ? 1 : 0}]
