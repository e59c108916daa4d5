source $::env(TIC_ROOT)/flow/top/corners.tcl

read_db $::env(IN)
read_top_corners {SS FF}
source $platform/setRC.tcl
set_dont_use $top_dont_use
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set tiles [instances_of tic_tile]

# Port budgets count from the mean clock arrival, which exists only now, so
# the constraints are read again before any repair.
set ::clock_tree_built 1
read_sdc $top_sdc
estimate_parasitics -placement

# Balancing against the register tree
# The tiles' trunk and the axi_clk tree, which arrives from a port of its own,
# are delayed at their roots by chains of buffers until they meet their
# targets at SS: the tiles' clock pins lead the mean register arrival of clk
# by the tiles' insertion delay, which their views give as
# max_clock_tree_path, and the axi_clk registers meet the clk registers'
# mean, since the two clocks are timed as synchronous.
set view [open $tile_views/tic_tile_SS.lib]
if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} [read $view] -> insertion]} {
  error "no max_clock_tree_path in the tile's SS view"
}
close $view

proc mean_arrival {clock} {
  sta::time_sta_ui [dict get [lindex [::clock_arrival::measure $clock] 2] SS]
}

proc tile_arrival {} {
  global tiles
  set sum 0.0
  foreach tile $tiles {
    set vertex [lindex [[sta::find_pin [$tile getName]/clk] vertices] 0]
    set sum [expr {$sum + [dict get [::clock_arrival::at_vertex $vertex rise] clk SS]}]
  }
  sta::time_sta_ui [expr {$sum / [llength $tiles]}]
}

# A chain of count buffers between the net of the given pins and the pins.
set delay_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
proc insert_delay {pins count name} {
  global block delay_buffer
  set source [[lindex $pins 0] getNet]
  set location [[[lindex $pins 0] getInst] getLocation]
  foreach pin $pins {
    $pin disconnect
  }
  set first [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] ${name}_*]]
  for {set index $first} {$index < $first + $count} {incr index} {
    set buffer [odb::dbInst_create $block $delay_buffer ${name}_$index]
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_${index}_out]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $output
    set source $output
  }
  foreach pin $pins {
    $pin connect $source
  }
}

# Each round inserts as many buffers as the gap holds at the delay that the
# last round measured for one buffer.
proc balance_root {title pins name measure target_proc} {
  set per_buffer 24.0
  for {set round 0} {$round < 4} {incr round} {
    set target [$target_proc]
    set arrival [$measure]
    set gap [expr {$target - $arrival}]
    puts [format "%s, round %d: %.1f ps against a target of %.1f ps" $title $round $arrival $target]
    set count [expr {int(floor($gap / $per_buffer))}]
    if {$gap < 10.0 || $count < 1} {
      return
    }
    insert_delay $pins $count $name
    detailed_placement
    estimate_parasitics -placement
    $target_proc
    set per_buffer [expr {max(10.0, ([$measure] - $arrival) / $count)}]
  }
}

proc tile_target {} {
  global insertion
  expr {[mean_arrival clk] - $insertion}
}
proc axi_arrival {} {
  mean_arrival axi_clk
}
proc clk_arrival {} {
  mean_arrival clk
}

# The builder balances the clock gates by an estimate of the trees behind
# them, and left the region's 3,106 flops about 30 ps ahead of the mean, so
# its gate's clock pin is delayed too.
proc region_arrival {} {
  global block
  set group [$block findGroup PD_CAL]
  set sum 0.0
  set count 0
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    if {[[sta::sta_to_db_inst [$pin instance]] getGroup] eq $group} {
      set sum [expr {$sum + [dict get $corners SS]}]
      incr count
    }
  }
  sta::time_sta_ui [expr {$sum / $count}]
}

set region_gate [$block findInst u_region_clock_gate.u_icg]
balance_root "region clock gate" [list [$region_gate findITerm CLK]] region_clock_delay region_arrival clk_arrival

set root [$block findInst tile_clock_root]
balance_root "tile trunk" [list [$root findITerm A]] tile_clock_delay tile_arrival tile_target

set axi_port [$block findBTerm s_axi_aclk]
set axi_loads [lmap pin [[$axi_port getNet] getITerms] {if {[$pin isInputSignal]} {set pin} else continue}]
balance_root "axi_clk tree" $axi_loads axi_clock_delay axi_arrival clk_arrival

report_stage "after the tree"

# repair
# The hold margin at FF covers the step from estimated to extracted wires.
set hold_margin 15
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40
adopt_region_buffers
detailed_placement

# The hold buffers move the mean arrival, and with it the port budgets.
read_sdc $top_sdc
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
adopt_region_buffers
detailed_placement
check_placement -verbose
global_connect
connect_region_supply

estimate_parasitics -placement
report_stage "after repair"

write_db $::env(OUT)
