read_db $::env(IN)

set db [ord::get_db]
set block [ord::get_db_block]

# a scan flop turned back into its plain twin
foreach inst [$block getInsts] {
  if {[string match SDFHx1_* [[$inst getMaster] getName]]} {
    set flop $inst
    break
  }
}
set name [$flop getName]
set location [$flop getLocation]
$flop rename "$name.scan"
set plain [odb::dbInst_create $block [$db findMaster DFFHQNx1_ASAP7_75t_L] $name]
$plain setLocation {*}$location
$plain setPlacementStatus PLACED
foreach iterm [$flop getITerms] {
  set pin [$plain findITerm [[$iterm getMTerm] getName]]
  if {$pin ne "NULL" && [$iterm getNet] ne "NULL"} {
    $pin connect [$iterm getNet]
  }
}
odb::dbInst_destroy $flop

# an input on the east edge
set die [$block getDieArea]
place_pin -pin_name in_valid -layer M4 -location [list [ord::dbu_to_microns [$die xMax]] 20.0] -force_to_die_boundary

# a cell in the margin outside the core
set cell [$block findInst $name]
$cell setLocation 0 0

# a cell without its supply
[[lindex [$block getInsts] 0] findITerm VDD] disconnect

write_db $::env(OUT)
