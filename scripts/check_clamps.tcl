read_db $::env(DB)

set block [ord::get_db_block]
set failures 0

proc fail {item message} {
  global failures
  incr failures
  if {$failures <= 50} {
    puts "FAIL $item: $message"
  }
}

# the isolation signal that the UPF names for the region's clamps
set upf [expr {[info exists ::env(UPF)] ? $::env(UPF) : "$::env(TIC_ROOT)/upf/tic_top.upf"}]
set file [open $upf]
set text [read $file]
close $file
if {![regexp -- {-isolation_signal\s+(\S+)} $text -> pass_name]} {
  puts "FAIL upf: no isolation signal in $upf"
  exit 1
}
set pass_net [$block findNet $pass_name]
set region_net [$block findNet VDD_CAL]
set always_on_net [$block findNet VDD]
foreach {name net} [list $pass_name $pass_net VDD_CAL $region_net VDD $always_on_net] {
  if {$net eq "NULL"} {
    puts "FAIL net: no net $name in $::env(DB)"
    exit 1
  }
}

# region membership is the supply of each instance's VDD pin
set region [dict create]
set always_on 0
foreach inst [$block getInsts] {
  set pin [$inst findITerm VDD]
  if {$pin eq "NULL"} {
    continue
  }
  set net [$pin getNet]
  if {$net eq $region_net} {
    dict set region [$inst getName] 1
  } elseif {$net eq $always_on_net} {
    incr always_on
  } else {
    fail supply "[$inst getName] has its VDD pin on [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
  }
}
if {[dict size $region] == 0} {
  puts "FAIL region: no instance on VDD_CAL"
  exit 1
}

proc in_region {inst} {
  global region
  dict exists $region [$inst getName]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The pass net may reach a clamp through buffers that repair inserted, so each enable
# is traced back through buffers, which must all be always-on, to the pass net.
proc pass_source {net} {
  global pass_net
  for {set depth 0} {$depth < 16 && $net ne $pass_net} {incr depth} {
    set output [driver $net]
    if {$output eq ""} {
      return $net
    }
    set inst [$output getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]] || [in_region $inst]} {
      return $net
    }
    set net [[$inst findITerm A] getNet]
  }
  return $net
}

set source [driver $pass_net]
if {$source eq "" || [in_region [$source getInst]]} {
  fail enable "$pass_name is not driven from the always-on side"
}

proc sequential {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 1
  }
  foreach mterm [$master getMTerms] {
    if {[string tolower [$mterm getName]] eq "clk"} {
      return 1
    }
  }
  return 0
}

# The pass net's fan-in, traced through gates to its registers and ports, must stay on
# the always-on side and start from at least one register (the isolation register).
set registers {}
set ports {}
set pending [list $pass_net]
set seen [dict create]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  foreach port [$net getBTerms] {
    lappend ports [$port getName]
  }
  set output [driver $net]
  if {$output eq ""} {
    continue
  }
  set inst [$output getInst]
  if {[in_region $inst]} {
    fail enable_source "$pass_name depends on region cell [$inst getName] through [$net getName]"
    continue
  }
  if {[sequential $inst]} {
    lappend registers [$inst getName]
    continue
  }
  foreach input [$inst getITerms] {
    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
      lappend pending [$input getNet]
    }
  }
}
puts "$pass_name comes from registers [join $registers {, }] and ports [join $ports {, }]"
if {[llength $registers] == 0} {
  fail enable_source "$pass_name comes from no register"
}

# every net that a region cell drives may load only region cells and clamps
set leaving 0
set clamps [dict create]
foreach name [dict keys $region] {
  set inst [$block findInst $name]
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    set net [$output getNet]
    set outside 0
    foreach port [$net getBTerms] {
      fail unclamped "[$net getName] from $name reaches port [$port getName]"
      set outside 1
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set cell [$load getInst]
      if {[in_region $cell]} {
        continue
      }
      set outside 1
      set master [[$cell getMaster] getName]
      if {![string match AND2x* $master]} {
        fail unclamped "[$net getName] from $name reaches [$cell getName]/[[$load getMTerm] getName] ($master)"
        continue
      }
      set data_pin [[$load getMTerm] getName]
      set enable_pin [expr {$data_pin eq "A" ? "B" : "A"}]
      set enable_net [[$cell findITerm $enable_pin] getNet]
      if {$enable_net eq "NULL" || [pass_source $enable_net] ne $pass_net} {
        set found [expr {$enable_net eq "NULL" ? "nothing" : [[pass_source $enable_net] getName]}]
        fail enable "clamp [$cell getName] on [$net getName] is enabled from $found, not from $pass_name"
        continue
      }
      dict set clamps [$cell getName] 1
    }
    incr leaving $outside
  }
}

# No path may start on the always-on side, pass the region's gates without a register
# and leave it again: such a path breaks whenever the region is off.
set through 0
foreach name [dict keys $clamps] {
  set clamp [$block findInst $name]
  foreach pin [$clamp getITerms] {
    if {![$pin isInputSignal] || [$pin getNet] eq "NULL" || [pass_source [$pin getNet]] eq $pass_net} {
      continue
    }
    set pending [list [$pin getNet]]
    set seen [dict create]
    while {[llength $pending]} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      set output [driver $net]
      if {[llength [$net getBTerms]] || $output eq "" || ![in_region [$output getInst]]} {
        fail through "[$net getName] from the always-on side reaches clamp $name through the region without a register"
        incr through
        continue
      }
      set inst [$output getInst]
      if {[sequential $inst]} {
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend pending [$input getNet]
        }
      }
    }
  }
}

puts "[dict size $region] instances on VDD_CAL, $always_on on VDD"
puts "$leaving nets leave the region, through [dict size $clamps] clamps enabled from $pass_name"
puts "$through paths from the always-on side pass through the region"
if {$leaving == 0} {
  fail region "no net leaves the region"
}
if {$failures} {
  puts "CLAMPS FAIL: $failures faults"
  exit 1
}
puts "CLAMPS PASS"
