read_db $::env(DB)

set block [ord::get_db_block]
set failures 0
set printed [dict create]

# the first 20 of each kind are printed
proc fail {item message} {
  global failures printed
  incr failures
  dict incr printed $item
  if {[dict get $printed $item] <= 20} {
    puts "FAIL $item: $message"
  }
}

# split the UPF into commands
set upf [expr {[info exists ::env(UPF)] ? $::env(UPF) : "$::env(TIC_ROOT)/upf/tic_top.upf"}]
set file [open $upf]
set commands {}
set command ""
while {[gets $file line] >= 0} {
  if {$command eq "" && [regexp {^\s*(#.*)?$} $line]} {
    continue
  }
  append command $line "\n"
  if {[info complete $command] && ![regexp {\\\n$} $command]} {
    lappend commands [string trim [string map {"\\\n" " "} $command]]
    set command ""
  }
}
close $file
if {$command ne ""} {
  puts "FAIL upf: unfinished command at the end of $upf"
  exit 1
}

# OpenROAD's reader sources the file, so a command or option that it lacks stops it.
# Those are taken out here, listed, and checked by this script from the text.
set reader_options {
  create_power_domain {-elements}
  set_isolation {-domain -applies_to -clamp_value -isolation_signal -isolation_sense -location}
  use_interface_cell {-domain -strategy -lib_cells}
  set_domain_area {-area}
}
set own_commands {upf_version set_design_top set_scope create_supply_port create_supply_net
  connect_supply_net create_supply_set add_port_state create_pst add_pst_state}

set reader_text ""
set not_taken {}
set design_top ""
set supply_ports {}
set supply_nets {}
set port_nets [dict create]
set supply_sets [dict create]
set domain_supply [dict create]
set include_scope ""
set isolation_supply [dict create]
foreach command $commands {
  set name [lindex $command 0]
  set arguments [lrange $command 1 end]
  if {[dict exists $reader_options $name]} {
    set kept [list $name]
    set object ""
    for {set i 0} {$i < [llength $arguments]} {incr i} {
      set word [lindex $arguments $i]
      if {![string match -* $word]} {
        lappend kept $word
        set object $word
        continue
      }
      set value [lindex $arguments [expr {$i + 1}]]
      if {$word in [dict get $reader_options $name]} {
        lappend kept $word $value
        incr i
        continue
      }
      switch -- $word {
        -include_scope {
          set include_scope $object
          lappend not_taken "$name $object $word: the reader has no such option, checked here"
        }
        -supply {
          dict set domain_supply $object [lindex $value 1]
          lappend not_taken "$name $object $word {$value}: the reader has no such option, checked here"
          incr i
        }
        -isolation_supply {
          dict set isolation_supply $object $value
          lappend not_taken "$name $object $word $value: the reader has no such option, checked here"
          incr i
        }
        default {
          fail upf "$name $object $word: an option that neither the reader nor this script takes"
          incr i
        }
      }
    }
    append reader_text $kept "\n"
  } elseif {$name in $own_commands} {
    switch -- $name {
      set_design_top {
        set design_top [lindex $arguments 0]
      }
      set_scope {
        if {[lindex $arguments 0] ni {. /}} {
          fail upf "set_scope [lindex $arguments 0]: only the design's own scope is checked"
        }
      }
      create_supply_port {
        lappend supply_ports [lindex $arguments 0]
      }
      create_supply_net {
        lappend supply_nets [lindex $arguments 0]
      }
      connect_supply_net {
        dict set port_nets [lindex $arguments 2] [lindex $arguments 0]
      }
      create_supply_set {
        set functions [dict create]
        foreach {option value} [lrange $arguments 1 end] {
          if {$option eq "-function"} {
            dict set functions [lindex $value 0] [lindex $value 1]
          }
        }
        dict set supply_sets [lindex $arguments 0] $functions
      }
    }
    if {$name eq "upf_version"} {
      lappend not_taken "$command: the reader has no $name command, and the version is not checked"
    } elseif {$name in {add_port_state create_pst add_pst_state}} {
      lappend not_taken "$command: the reader has no $name command, and supply states and the power state table are not checked"
    } else {
      lappend not_taken "$command: the reader has no $name command, checked here"
    }
  } else {
    fail upf "$name: a command that neither the reader nor this script takes"
  }
}

puts "UPF commands not taken by read_upf:"
foreach line $not_taken {
  puts "  $line"
}

set out [expr {[info exists ::env(OUT)] ? $::env(OUT) : "."}]
file mkdir $out
set reader_file [file join $out reader.upf]
set file [open $reader_file w]
puts -nonewline $file $reader_text
close $file
if {[catch {read_upf -file $reader_file} message]} {
  puts "FAIL reader: read_upf stopped on $reader_file: $message"
  exit 1
}

# design, supply ports and nets
if {$design_top ne [$block getName]} {
  fail design "the UPF's design top is '$design_top', the database holds [$block getName]"
}
foreach port $supply_ports {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    fail supply_port "no pin $port in the database"
  } elseif {![dict exists $port_nets $port] || [[$bterm getNet] getName] ne [dict get $port_nets $port]} {
    fail supply_port "pin $port is on [[$bterm getNet] getName], the UPF connects it to [expr {[dict exists $port_nets $port] ? [dict get $port_nets $port] : "nothing"}]"
  }
}
foreach name $supply_nets {
  set net [$block findNet $name]
  if {$net eq "NULL" || ![$net isSpecial]} {
    fail supply_net "no special net $name in the database"
  }
}
dict for {supply_set functions} $supply_sets {
  dict for {function name} $functions {
    set net [$block findNet $name]
    set want [expr {$function eq "power" ? "POWER" : "GROUND"}]
    if {$net eq "NULL" || [$net getSigType] ne $want} {
      fail supply_set "$supply_set names $name as $function, which is no $want net of the database"
    }
  }
}

proc power_net {set} {
  global supply_sets block
  if {![dict exists $supply_sets $set] || ![dict exists [dict get $supply_sets $set] power]} {
    return "NULL"
  }
  return [$block findNet [dict get [dict get $supply_sets $set] power]]
}

proc inside {box fence {slack 0}} {
  expr {[$box xMin] >= [$fence xMin] - $slack && [$box xMax] <= [$fence xMax] + $slack &&
        [$box yMin] >= [$fence yMin] - $slack && [$box yMax] <= [$fence yMax] + $slack}
}

proc physical {inst} {
  expr {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}
        || [regexp {^(FILLER|TAPCELL|DECAP)} [[$inst getMaster] getName]]}
}

# domains against the fence, the cells' supplies and the grid
set domains [$block getPowerDomains]
if {[llength $domains] == 0} {
  puts "FAIL domain: read_upf created no power domain"
  exit 1
}
set region_domains {}
foreach domain $domains {
  set name [$domain getName]
  if {![dict exists $domain_supply $name]} {
    fail domain "$name has no primary supply"
    continue
  }
  set power [power_net [dict get $domain_supply $name]]
  if {$power eq "NULL"} {
    fail domain "$name's supply [dict get $domain_supply $name] has no power net in the database"
    continue
  }
  if {$name eq $include_scope} {
    set top_power $power
    continue
  }
  lappend region_domains $domain
  set region [$block findRegion $name]
  if {$region eq "NULL" || [llength [$region getBoundaries]] != 1} {
    fail fence "no single-box region $name in the database for domain $name"
    continue
  }
  set fence [lindex [$region getBoundaries] 0]
  set area [$domain getArea]
  if {[lindex $area 0]} {
    set box [lindex $area 1]
    if {[$box xMin] != [$fence xMin] || [$box yMin] != [$fence yMin] || [$box xMax] != [$fence xMax] || [$box yMax] != [$fence yMax]} {
      fail fence "domain $name's area ([$box xMin] [$box yMin] [$box xMax] [$box yMax]) is not region $name ([$fence xMin] [$fence yMin] [$fence xMax] [$fence yMax])"
    }
  }
  puts "domain $name on [$power getName], fence [expr {[$fence xMin] / 1000.0}] [expr {[$fence yMin] / 1000.0}] [expr {[$fence xMax] / 1000.0}] [expr {[$fence yMax] / 1000.0}] um"

  # The final netlist is flat, so an element that is no instance of the database is
  # taken as the prefix of its cells' names.
  set prefixes {}
  foreach element [$domain getElements] {
    if {[$block findModInst $element] eq "NULL"} {
      fail element "$element of $name is no instance of the flat database; its cells are found by the name prefix $element/"
    }
    lappend prefixes "$element/*"
  }
  set members 0
  set strays {}
  set outside 0
  set unpowered 0
  foreach inst [$block getInsts] {
    set pin [$inst findITerm VDD]
    set supply [expr {$pin eq "NULL" ? "NULL" : [$pin getNet]}]
    set element 0
    foreach prefix $prefixes {
      if {[string match $prefix [$inst getName]]} {
        set element 1
      }
    }
    set in_fence [expr {[$inst isPlaced] && [inside [$inst getBBox] $fence]}]
    if {$element} {
      incr members
      if {$supply ne $power} {
        incr unpowered
        if {$unpowered <= 5} {
          fail member "[$inst getName] of $name takes VDD from [expr {$supply eq "NULL" ? "no net" : [$supply getName]}]"
        }
      }
      if {!$in_fence} {
        incr outside
        if {$outside <= 5} {
          fail member "[$inst getName] of $name lies outside region $name"
        }
      }
    } elseif {$supply eq $power && ![physical $inst]} {
      lappend strays [$inst getName]
    }
    if {$supply eq $power && !$in_fence} {
      fail fence "[$inst getName] is on [$power getName] outside region $name"
    } elseif {$in_fence && $supply ne "NULL" && $supply ne $power} {
      fail fence "[$inst getName] inside region $name is on [$supply getName]"
    }
  }
  puts "$members cells of $name by name, $unpowered of them off [$power getName], $outside outside the fence"
  if {$members == 0} {
    fail member "no cell of $name found"
  }
  if {[llength $strays]} {
    fail member "[llength $strays] logic cells on [$power getName] are not elements of $name, for example [lrange $strays 0 4]"
  }

  # the domain's grid: every shape of its power net over the fence, and the whole fence covered
  set low_x ""
  foreach swire [$power getSWires] {
    foreach shape [$swire getWires] {
      # a strap may end up to one row height (270 nm) past the fence
      if {![$shape isVia] && ![inside $shape $fence 270]} {
        fail grid "[$power getName] shape on [[$shape getTechLayer] getName] at ([$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]) lies outside region $name"
      }
      if {$low_x eq ""} {
        lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] low_x low_y high_x high_y
      }
      set low_x [expr {min($low_x, [$shape xMin])}]
      set low_y [expr {min($low_y, [$shape yMin])}]
      set high_x [expr {max($high_x, [$shape xMax])}]
      set high_y [expr {max($high_y, [$shape yMax])}]
    }
  }
  if {$low_x eq ""} {
    fail grid "[$power getName] has no shape"
  } else {
    puts "[$power getName] grid spans [expr {$low_x / 1000.0}] [expr {$low_y / 1000.0}] [expr {$high_x / 1000.0}] [expr {$high_y / 1000.0}] um"
    if {$low_x > [$fence xMin] + 270 || $low_y > [$fence yMin] + 270 || $high_x < [$fence xMax] - 270 || $high_y < [$fence yMax] - 270} {
      fail grid "[$power getName] does not cover region $name"
    }
  }
}
if {![info exists top_power]} {
  fail domain "no domain takes the design's scope"
}

# isolation strategies against the clamps of the netlist
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc through_buffers {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set output [driver $net]
    if {$output eq "" || ![regexp {^(BUF|HB)} [[[$output getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$output getInst] findITerm A] getNet]
  }
  return $net
}

set strategies [$block getIsolations]
if {[llength $strategies] == 0} {
  fail isolation "read_upf created no isolation strategy"
}
foreach strategy $strategies {
  set name [$strategy getName]
  set domain [$strategy getPowerDomain]
  set region_power [power_net [dict get $domain_supply [$domain getName]]]
  set signal_name [$strategy getIsolationSignal]
  set signal [$block findNet $signal_name]
  if {$signal eq "NULL"} {
    fail isolation_signal "$name names $signal_name, which is no net of the database"
    continue
  }
  set source [driver $signal]
  if {$source eq "" || [[[$source getInst] findITerm VDD] getNet] eq $region_power} {
    fail isolation_signal "$signal_name is not driven from the always-on side"
  }
  set cells {}
  foreach master [$strategy getIsolationCells] {
    lappend cells [$master getName]
  }
  if {[llength $cells] == 0} {
    fail isolation "$name has no clamp cell"
  }
  set clamp_value [$strategy getClampValue]
  set sense [$strategy getIsolationSense]
  if {!(($clamp_value eq "0" && $sense eq "low") || ($clamp_value eq "1" && $sense eq "high"))} {
    fail isolation "$name clamps to $clamp_value with a $sense isolation signal"
  }
  set supply [expr {[dict exists $isolation_supply $name] ? [power_net [dict get $isolation_supply $name]] : $top_power}]
  if {[$strategy getAppliesTo] ne "outputs" || [$strategy getLocation] ne "parent"} {
    fail isolation "$name applies to [$strategy getAppliesTo] at [$strategy getLocation], which this check does not handle"
  }

  # the loads of every net that a domain cell drives, outside the domain
  set clamps 0
  set leaving 0
  foreach inst [$block getInsts] {
    set pin [$inst findITerm VDD]
    if {$pin eq "NULL" || [$pin getNet] ne $region_power} {
      continue
    }
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      foreach load [[$output getNet] getITerms] {
        set cell [$load getInst]
        set vdd [$cell findITerm VDD]
        if {![$load isInputSignal] || ($vdd ne "NULL" && [$vdd getNet] eq $region_power)} {
          continue
        }
        incr leaving
        set master [[$cell getMaster] getName]
        if {$master ni $cells} {
          fail clamp "[$cell getName] ($master) loads [[$output getNet] getName] from the domain, and $name names only $cells"
          continue
        }
        if {$vdd eq "NULL" || [$vdd getNet] ne $supply} {
          fail clamp "clamp [$cell getName] is not on the isolation supply"
        }
        set data [[$load getMTerm] getName]
        set enable [$cell findITerm [expr {$data eq "A" ? "B" : "A"}]]
        if {[$enable getNet] eq "NULL" || [through_buffers [$enable getNet]] ne $signal} {
          fail clamp "clamp [$cell getName] is not enabled from $signal_name"
          continue
        }
        incr clamps
      }
    }
  }
  puts "$name: $leaving loads outside [$domain getName], $clamps of them clamps of $cells enabled from $signal_name"
  if {$clamps == 0} {
    fail clamp "no clamp of $name found"
  }
}

if {$failures} {
  dict for {item count} $printed {
    puts "$item: $count faults"
  }
  puts "UPF FAIL: $failures faults"
  exit 1
}
puts "UPF PASS"
