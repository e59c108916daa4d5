set tile_views $::env(TIC_TILE_VIEWS)

proc read_macro_lef {} {
  global platform tile_views
  read_lef $tile_views/tic_tile.lef
  read_lef $platform/lef/fakeram7_128x64.lef
}

# the SRAM has a typical view only, which serves every corner
proc read_macro_liberty {corner} {
  global platform tile_views
  read_liberty $tile_views/tic_tile_$corner.lib
  read_liberty $platform/lib/NLDM/fakeram7_128x64.lib
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}
