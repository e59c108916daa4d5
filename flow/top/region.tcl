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

# A buffer or inverter that repair puts behind a region driver belongs to the
# region, or it would be legalized outside the fence and powered from VDD.
proc adopt_region_buffers {} {
  set block [ord::get_db_block]
  set group [$block findGroup PD_CAL]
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
      if {[llength $inputs] != 1 || [[lindex $inputs 0] getNet] eq "NULL"} {
        continue
      }
      foreach pin [[[lindex $inputs 0] getNet] getITerms] {
        if {[$pin isOutputSignal] && [[$pin getInst] getGroup] eq $group} {
          $group addInst $inst
          incr adopted
          set changed 1
          break
        }
      }
    }
  }
  puts "$adopted buffers added to group PD_CAL"
}
