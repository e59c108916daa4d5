source $::env(TIC_ROOT)/flow/top/corners.tcl

read_db $::env(IN)
read_top_corners {SS FF}
read_sdc $top_sdc
source $platform/setRC.tcl
set_dont_use $top_dont_use

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set group [$block findGroup PD_CAL]

# The clock wires are estimated at M5's resistance (19 ohm/um), on which the
# tree is routed, rather than the platform's 51 ohm/um.
set_wire_rc -clock -layer M5

# As in the tile, every clock gate is taken one size up for its shorter setup time.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
    $inst swapMaster [[ord::get_db] findMaster ICGx2_ASAP7_75t_R]
  }
}

# The builder puts macros and clock gates on one tree and balances it to the
# tiles' insertion delay (188 ps at SS), then delays the register tree to
# match, which clocked the top's flops from 394 to 728 ps when tried. The
# tiles and the SRAMs are therefore taken off the clock before the tree is
# built. The SRAMs are hung on the region's register tree below it, and the
# tiles get a trunk of their own, early by their insertion delay.
set srams [instances_of fakeram7_128x64]
set tiles [instances_of tic_tile]
foreach macro [concat $srams $tiles] {
  set pin [$macro findITerm clk]
  dict set macro_clocks [$macro getName] [$pin getNet]
  $pin disconnect
}

# tree
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list BUFx12_ASAP7_75t_L \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 60 \
  -repair_clock_nets -dont_use_dummy_load

# Each SRAM joins the leaf net of its old clock's tree whose driver stands
# nearest its clock pin.
proc leaf_nets {net} {
  set leaves {}
  set buffers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
      lappend buffers [$iterm getInst]
    }
  }
  if {![llength $buffers]} {
    return [list $net]
  }
  foreach buffer $buffers {
    set output [[$buffer findITerm Y] getNet]
    if {$output ne "NULL"} {
      lappend leaves {*}[leaf_nets $output]
    }
  }
  return $leaves
}

foreach sram $srams {
  set pin [$sram findITerm clk]
  set box [$pin getBBox]
  set sx [expr {([$box xMin] + [$box xMax]) / 2}]
  set sy [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach leaf [leaf_nets [dict get $macro_clocks [$sram getName]]] {
    foreach iterm [$leaf getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [[$iterm getInst] getBBox]
      set dx [expr {([$driver xMin] + [$driver xMax]) / 2}]
      set dy [expr {([$driver yMin] + [$driver yMax]) / 2}]
      set distance [expr {abs($dx - $sx) + abs($dy - $sy)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "no leaf net for [$sram getName]"
  }
  $pin connect $best
  puts [format "%s clocked from %s, driver %.1f um away" [$sram getName] [$best getName] [expr {double($best_distance) / $dbu}]]
}

# tile trunk
# A root buffer beside the clock pin drives one branch buffer for the four
# northern and one for the four southern tiles, and each tile's clock pin
# has a buffer of its own at the west edge of the tile.
set clock_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
proc clock_buffer_at {name x y input} {
  global block clock_buffer
  set buffer [odb::dbInst_create $block $clock_buffer $name]
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  return $output
}

set clock_port [$block findBTerm clk]
set port_box [[lindex [$clock_port getBPins] 0] getBBox]
set core [$block getCoreArea]
set strip_x [expr {[$core xMin] + round(4.0 * $dbu)}]
set trunk [clock_buffer_at tile_clock_root $strip_x [$port_box yMin] [$clock_port getNet]]

set halves [list [lrange $tiles 0 3] [lrange $tiles 4 7]]
foreach half $halves side {north south} {
  set ys [lmap tile $half {[[$tile findITerm clk] getBBox] yMin}]
  set middle [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  set branch [clock_buffer_at tile_clock_$side $strip_x $middle $trunk]
  foreach tile $half {
    set pin [$tile findITerm clk]
    set box [$pin getBBox]
    $pin connect [clock_buffer_at [$tile getName]_clock [expr {[$box xMin] - round(4.0 * $dbu)}] [$box yMin] $branch]
  }
}

adopt_region_buffers
detailed_placement
write_db $::env(OUT)
