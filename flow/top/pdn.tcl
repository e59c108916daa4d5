source $::env(TIC_ROOT)/flow/common/libraries.tcl
source $::env(TIC_ROOT)/flow/top/settings.tcl
source $::env(TIC_ROOT)/flow/top/region.tcl

read_db $::env(IN)
set block [ord::get_db_block]

# supplies
foreach {name type} {VDD POWER VDD_CAL POWER VSS GROUND} {
  set net [odb::dbNet_create $block $name]
  $net setSpecial
  $net setSigType $type
  [odb::dbBTerm_create $net $name] setSigType $type
}
add_global_connection -net VDD -inst_pattern {^(?!u_cal/).*} -pin_pattern {^VDD$} -power
add_global_connection -net VDD_CAL -inst_pattern {^u_cal/.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
connect_region_supply

set_voltage_domain -name CORE -power VDD -ground VSS
set_voltage_domain -name PD_CAL -region PD_CAL -power VDD_CAL -ground VSS

# M7 offset
# Global routing keeps V6 and M6 of the grid out of a band 0.6 um inside and
# 0.06 um outside each tile edge (global_route.tcl), where the router needs
# M7 free. The straps start at 2.0 um and move east in steps of a site until
# neither net's strap comes within 0.1 um of a band: with the 131.5 um tile of
# release 1.6 the VDD strap at 153.2 um stood over the east edge's band.
set m7_offset 2.0
set tile_edges {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "tic_tile"} {
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lappend tile_edges [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]
  }
}
proc m7_clear {offset edges} {
  set core_x0 [expr {double([[[ord::get_db_block] getCoreArea] xMin]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
  foreach edge [lsort -unique -real $edges] {
    set low [expr {$edge - 0.6 - 0.1}]
    set high [expr {$edge + 0.06 + 0.1}]
    # the offset is the first strap's centre line
    foreach start [list [expr {$offset - 0.272}] [expr {$offset - 0.272 + 0.544 + 0.16}]] {
      set k [expr {floor(($low - $core_x0 - $start) / 10.8)}]
      foreach step {0 1 2} {
        set x0 [expr {$core_x0 + $start + ($k + $step) * 10.8}]
        if {$x0 < $high && $x0 + 0.544 > $low} {
          return 0
        }
      }
    }
  }
  return 1
}
while {![m7_clear $m7_offset $tile_edges]} {
  set m7_offset [expr {$m7_offset + 0.054}]
  if {$m7_offset > 2.0 + 10.8} {
    error "no M7 offset clears the tile edges"
  }
}
puts [format "M7 straps at an offset of %.3f um" $m7_offset]

# core grid
# Rails on M1 and M2 feed upright M5 straps, M6 crosses them, M7 drops onto the
# tiles' own M6 straps, and M8 and M9 are wide interleaved straps under the bumps.
# M8 and M9 carry nothing else, so each net takes a strap of the layers'
# widest (2 um) every 6 um, with the 1 um that wide straps need between them
# (M8.S.8, M9.S.8). With 1.6 um every 8 um the east SRAM's ground, 50 um from
# its nearest VSS bump, read 2.56% of drop in sign-off.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.16 -pitch 10.8 -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the default via arrays between these layers break the deck's cut spacing
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# region grid
define_pdn_grid -name region -voltage_domains PD_CAL -pins M9
add_pdn_stripe -grid region -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid region -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid region -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid region -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid region -layer M7 -width 0.544 -spacing 0.16 -pitch 10.8 -offset $m7_offset
add_pdn_stripe -grid region -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0
add_pdn_stripe -grid region -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0
add_pdn_connect -grid region -layers {M1 M2}
add_pdn_connect -grid region -layers {M2 M5}
add_pdn_connect -grid region -layers {M5 M6}
add_pdn_connect -grid region -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid region -layers {M7 M8}
add_pdn_connect -grid region -layers {M8 M9} -cut_pitch 0.114

# tiles
# The halo above and below each tile takes the core grid's M6 off the tile's
# first and last rows: with the tile pitch of release 1.6 (56.688 um) a VSS
# strap in a channel overlapped u_tile6 by 0.081 um and ran across the bands
# at its edges.
define_pdn_grid -name tiles -macro -cells tic_tile -voltage_domains CORE -halo {0 0.5 0 0.5}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

# SRAMs
# Their rails are horizontal M4 bars across the whole macro, which the region's
# M5 straps cross.
define_pdn_grid -name srams -macro -cells fakeram7_128x64 -voltage_domains PD_CAL \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid srams -layers {M4 M5}

pdngen

# SRAM straps
# The region's M5 straps cross the SRAMs' M4 rails only every 5.4 um, and a
# macro grid with M5 straps of its own loses all of its shapes where those
# straps cross it. So a second pass over the finished grid adds the M5 straps
# in between, on the region's tracks, whose offset depends on the macro's x.
set offsets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_128x64"} {
    continue
  }
  set left [ord::dbu_to_microns [[$inst getBBox] xMin]]
  set offset [format %.3f [expr {fmod(fmod(0.3 - $left, 1.08) + 1.08, 1.08)}]]
  set orient [$inst getOrient]
  if {[dict exists $offsets $orient] && [dict get $offsets $orient] != $offset} {
    error "SRAMs in orientation $orient need different M5 offsets"
  }
  dict set offsets $orient $offset
}
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
set_voltage_domain -name PD_CAL -region PD_CAL -power VDD_CAL -ground VSS
define_pdn_grid -name existing -existing
dict for {orient offset} $offsets {
  define_pdn_grid -name sram_$orient -macro -cells fakeram7_128x64 -orient $orient \
    -voltage_domains PD_CAL -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
  add_pdn_stripe -grid sram_$orient -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset $offset
  add_pdn_connect -grid sram_$orient -layers {M4 M5}
  add_pdn_connect -grid sram_$orient -layers {M5 M6}
}
pdngen

# shared ground
# pdngen leaves the region's VSS apart from the core's. Both grids draw their M9
# straps at the same offsets, so each region strap is extended on M9 to the core
# strap above it.
set dbu [$block getDbUnitsPerMicron]
set ground [$block findNet VSS]
set region_straps {}
set core_straps {}
set fence [lindex [[$block findRegion PD_CAL] getBoundaries] 0]
foreach wire [$ground getSWires] {
  foreach box [$wire getWires] {
    if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
      continue
    }
    if {[$box yMax] <= [$fence yMax] + $dbu} {
      dict set region_straps [$box xMin] [list $wire $box]
    } else {
      dict set core_straps [$box xMin] $box
    }
  }
}
set joined 0
dict for {x entry} $region_straps {
  lassign $entry wire box
  if {![dict exists $core_straps $x]} {
    continue
  }
  set above [dict get $core_straps $x]
  odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMax] [$box xMax] [$above yMin] STRIPE
  incr joined
}
if {$joined == 0} {
  error "no M9 strap joins the region's VSS to the core's"
}
puts "VSS joined by $joined M9 straps across the region's edge"

write_db $::env(OUT)
