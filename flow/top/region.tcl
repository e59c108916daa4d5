# A cell takes its VDD pin from VDD_CAL when it lies inside the fence (region
# cells, taps, adopted buffers) or, before placement, when it is under u_cal,
# and from VDD otherwise. global_connect can't be trusted with this, since a
# region rule leaves cells on the first rule's net, so every stage that runs
# global_connect runs this after it.
proc connect_region_supply {} {
  set block [ord::get_db_block]
  set fence [lindex [[$block findRegion PD_CAL] getBoundaries] 0]
  set always_on [$block findNet VDD]
  set region [$block findNet VDD_CAL]
  set connected 0
  foreach inst [$block getInsts] {
    set pin [$inst findITerm VDD]
    if {$pin eq "NULL"} {
      continue
    }
    if {[$inst isPlaced]} {
      set inside [expr {[[$inst getBBox] yMax] <= [$fence yMax]}]
    } else {
      set inside [string match u_cal/* [$inst getName]]
    }
    if {$inside} {
      $pin connect $region
      incr connected
    } else {
      $pin connect $always_on
    }
  }
  puts "$connected instances on VDD_CAL"
}

# group membership is lost when a flop is rebuilt as its scan twin
proc region_members {} {
  set block [ord::get_db_block]
  set group [$block findGroup PD_CAL]
  set added 0
  foreach inst [$block getInsts] {
    if {[string match u_cal/* [$inst getName]] && [$inst getGroup] eq "NULL"} {
      $group addInst $inst
      incr added
    }
  }
  puts "$added instances added to group PD_CAL, [llength [$group getInsts]] in all"
}

# A buffer or inverter belongs to the region when a region cell drives it, or
# when it stands inside the fence and region cells are all that it drives
# (repair and clock tree buffers on nets into the region). Outside the group
# it would be legalized outside the fence and powered from VDD, or stop
# legalization when it sits deep inside. A repeater on a net into the region
# that stands outside the fence stays there, since the legalizer would
# otherwise pull it into the fence and leave the wire ahead of it unbuffered
# (556 ps of slew over 240 um when tried).
proc adopt_region_buffers {} {
  set block [ord::get_db_block]
  set group [$block findGroup PD_CAL]
  set fence [lindex [[$block findRegion PD_CAL] getBoundaries] 0]
  set adopted 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$inst getGroup] ne "NULL" || ![$master isCoreAutoPlaceable] || [$master isSequential]} {
        continue
      }
      set inputs [lmap pin [$inst getITerms] {if {[$pin isInputSignal]} {set pin} else continue}]
      set outputs [lmap pin [$inst getITerms] {if {[$pin isOutputSignal]} {set pin} else continue}]
      if {[llength $inputs] != 1 || [llength $outputs] != 1 || [[lindex $inputs 0] getNet] eq "NULL"} {
        continue
      }
      set driven_by_region 0
      foreach pin [[[lindex $inputs 0] getNet] getITerms] {
        if {[$pin isOutputSignal] && [[$pin getInst] getGroup] eq $group} {
          set driven_by_region 1
        }
      }
      set loads_in_region 0
      set net [[lindex $outputs 0] getNet]
      set inside [expr {[$inst isPlaced] && [[$inst getBBox] yMax] <= [$fence yMax]}]
      if {$inside && $net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set loads [lmap pin [$net getITerms] {if {[$pin isInputSignal]} {set pin} else continue}]
        set outside [lmap pin $loads {if {[[$pin getInst] getGroup] ne $group} {set pin} else continue}]
        set loads_in_region [expr {[llength $loads] > 0 && [llength $outside] == 0}]
      }
      if {$driven_by_region || $loads_in_region} {
        $group addInst $inst
        incr adopted
        set changed 1
      }
    }
  }
  puts "$adopted buffers added to group PD_CAL"
}

# The UPF puts every cell under u_cal in PD_CAL and every other cell in
# PD_TOP, while repair names its buffers after the net's module and the
# region's supply follows the fence. Each logic cell is renamed to match the
# supply it takes. Registers keep their names, since the equivalence check
# pairs them by name.
# The name that a cell takes for its domain: u_cal/ added inside the region
# and the hierarchy flattened outside it. Synthesis may have used that name
# already in the other scope (u_cal/_15553_ beside a top-level _15553_ that
# the placer put in the region, release 1.6), and the cell then takes the
# first free name with a number after it.
proc domain_cell_name {name inside} {
  set block [ord::get_db_block]
  set new [expr {$inside ? "u_cal/$name" : [string map {/ _} $name]}]
  set base $new
  set count 0
  while {[$block findInst $new] ne "NULL"} {
    incr count
    set new ${base}_$count
  }
  return $new
}

proc name_domain_cells {} {
  set block [ord::get_db_block]
  set region [$block findNet VDD_CAL]
  set renamed 0
  foreach inst [$block getInsts] {
    set pin [$inst findITerm VDD]
    if {$pin eq "NULL" || ![llength [lmap term [$inst getITerms] {if {[$term isInputSignal] || [$term isOutputSignal]} {set term} else continue}]]} {
      continue
    }
    set name [$inst getName]
    set inside [expr {[$pin getNet] eq $region}]
    if {$inside == [string match u_cal/* $name]} {
      continue
    }
    set new [domain_cell_name $name $inside]
    if {[[$inst getMaster] isSequential]} {
      error "register $name takes the other domain's supply"
    }
    if {[$block findInst $new] ne "NULL" || ![$inst rename $new]} {
      error "can't rename $name to $new"
    }
    incr renamed
  }
  puts "$renamed cells renamed to their domain"
}
