read_db $::env(IN)
read_lef -library $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc standard_cells {block} {
  lmap inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      continue
    }
    set inst
  }
}

# every fourth tile cell removed, below the utilization and the instance count
if {[$block getName] eq "tic_tile"} {
  set index 0
  foreach inst [standard_cells $block] {
    if {[incr index] % 4 == 0} {
      odb::dbInst_destroy $inst
    }
  }
}

# 30% of the standard cells on their SLVT twins
set cells [standard_cells $block]
set wanted [expr {int(ceil(0.30 * [llength $cells]))}]
set swapped 0
foreach inst $cells {
  if {$swapped >= $wanted} {
    break
  }
  set twin [$db findMaster [regsub {_[LR]$} [[$inst getMaster] getName] _SL]]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr swapped
  }
}
if {$swapped < $wanted} {
  error "only $swapped of $wanted cells have an SLVT twin"
}
puts "$swapped of [llength $cells] standard cells on SLVT"

if {[$block getName] eq "tic_top"} {
  # the southmost tile moved down, opening a 12 um channel above it
  set column [lsort -integer -index 0 [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "tic_tile"} continue
    list [[$inst getBBox] yMin] $inst
  }]]
  set lowest [lindex $column 0 1]
  set above [lindex $column 1 1]
  set box [$lowest getBBox]
  set y [expr {[[$above getBBox] yMin] - round(12.0 * $dbu) - [$box getDY]}]
  $lowest setPlacementStatus PLACED
  $lowest setLocation [$box xMin] $y
  $lowest setPlacementStatus LOCKED
  puts "[$lowest getName] moved to y = [expr {double($y) / $dbu}] um"

  # the die widened by a tenth
  set die [$block getDieArea]
  $block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + [$die dx] / 10}] [$die yMax]]
}

write_db $::env(OUT)
