source $::env(TIC_ROOT)/flow/common/libraries.tcl
source $::env(TIC_ROOT)/flow/common/scan_stitch.tcl
source $::env(TIC_ROOT)/flow/top/settings.tcl
source $::env(TIC_ROOT)/flow/top/macros.tcl
source $::env(TIC_ROOT)/flow/top/region.tcl

read_db $::env(IN)
read_cell_liberty SS
read_macro_liberty SS
read_sdc $::env(TIC_ROOT)/constraints/tic_top/func.sdc
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set group [$block findGroup PD_CAL]

# scan flops by domain
# Chains 16 and 17 take the always-on clk flops, 18 the axi_clk flops and 19
# the region's flops, which are all on clk behind the region's clock gate.
set always_on {}
set axi {}
set region {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set source [clock_source $inst]
  set in_region [expr {[$inst getGroup] eq $group}]
  if {$source eq "s_axi_aclk" && !$in_region} {
    lappend axi $inst
  } elseif {$source eq "clk" && $in_region} {
    lappend region $inst
  } elseif {$source eq "clk"} {
    lappend always_on $inst
  } else {
    error "[$inst getName] is clocked from '$source'"
  }
}
puts "[llength $always_on] always-on clk flops, [llength $axi] axi_clk flops, [llength $region] region flops"

# Flops are taken in bands 10.8 um high, west to east in one band and east to
# west in the next, from the given end of the die.
proc order_by_bands {flops from_north} {
  global dbu
  set band_height [expr {round(10.8 * $dbu)}]
  set bands {}
  foreach inst $flops {
    lassign [centre $inst] x y
    dict lappend bands [expr {$y / $band_height}] [list $x $inst]
  }
  set keys [lsort -integer [dict keys $bands]]
  if {$from_north} {
    set keys [lreverse $keys]
  }
  set order {}
  set east 0
  foreach key $keys {
    set sorted [lsort -integer -index 0 [dict get $bands $key]]
    if {$east} {
      set sorted [lreverse $sorted]
    }
    foreach entry $sorted {
      lappend order [lindex $entry 1]
    }
    set east [expr {!$east}]
  }
  return $order
}

# A chain ends on a flop that a reset clears, so that scan_out is known once
# the resets have been applied (a four-state simulation found chains 18 and
# 19 ending on flops without one), and never on a synchronizer's first stage,
# which the crossing check rejects. A $_SDFFCE_ flop takes its reset only
# with its enable, and left scan_out[18] unknown in the same simulation, so
# it doesn't count. The nearest such flop moves to the end.
proc chain_end {order} {
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    set name [[lindex $order $index] getName]
    if {([string match {*$_SDFF_*} $name] || [string match {*$_SDFFE_*} $name]) &&
        ![string match *sync_meta* $name]} {
      break
    }
  }
  if {$index < 0} {
    error "no flop with a reset in a chain of [llength $order]"
  }
  set last [lindex $order $index]
  return [concat [lreplace $order $index $index] [list $last]]
}

# The always-on clk flops run down the west half of the die in chain 16 and
# up the east half in chain 17, both from and to the north edge.
set xs [lsort -integer [lmap inst $always_on {lindex [centre $inst] 0}]]
set middle [lindex $xs [expr {[llength $xs] / 2}]]
set west [lmap inst $always_on {if {[lindex [centre $inst] 0] < $middle} {set inst} else continue}]
set east [lmap inst $always_on {if {[lindex [centre $inst] 0] >= $middle} {set inst} else continue}]

# The region's chain starts at the south and ends below the fence's top edge,
# where its output clamp stands.
set orders [dict create \
  16 [chain_end [order_by_bands $west 1]] \
  17 [chain_end [order_by_bands $east 0]] \
  18 [chain_end [order_by_bands $axi 1]] \
  19 [chain_end [order_by_bands $region 0]]]

# enable
# Every load of the port moves to one buffer beside it, and repair builds the
# tree below that buffer together with the new SE pins.
set enable_port [$block findBTerm scan_en]
set port_loads [[$enable_port getNet] getITerms]
set enable [port_buffer $enable_port BUFx4_ASAP7_75t_R scan_en_buffer]
foreach iterm $port_loads {
  $iterm disconnect
  $iterm connect $enable
}

# chains
set outputs [lmap chain {16 17 18 19} {$block findBTerm "scan_out\[$chain\]"}]
free_tied_ports $outputs

# The region's chain leaves the region through an AND clamp on the always-on
# side, like every other net that leaves it, with the clamps' own pass net
# (open in shift).
set pass [$block findNet isolation_pass]
if {$pass eq "NULL"} {
  error "no net isolation_pass for the region chain's clamp"
}
set fence [lindex [[$block findRegion PD_CAL] getBoundaries] 0]
set clamp_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]

dict for {chain order} $orders {
  set input_port [$block findBTerm "scan_in\[$chain\]"]
  set input [port_buffer $input_port BUFx2_ASAP7_75t_R scan_in_buffer_$chain]
  set last [stitch_chain $order $input $enable]

  if {$chain == 19} {
    set clamp [odb::dbInst_create $block $clamp_master scan_out_clamp_19]
    lassign [centre [lindex $order end]] x y
    $clamp setLocation $x [expr {[$fence yMax] + round(0.54 * $dbu)}]
    $clamp setPlacementStatus PLACED
    set clamped [odb::dbNet_create $block scan_out_clamped_19]
    [$clamp findITerm A] connect $last
    [$clamp findITerm B] connect $pass
    [$clamp findITerm Y] connect $clamped
    set last $clamped
  }
  port_buffer [$block findBTerm "scan_out\[$chain\]"] BUFx2_ASAP7_75t_R scan_out_buffer_$chain $last

  set link 0
  set previous [lindex $order 0]
  foreach inst [lrange $order 1 end] {
    lassign [centre $previous] x0 y0
    lassign [centre $inst] x1 y1
    set link [expr {$link + abs($x1 - $x0) + abs($y1 - $y0)}]
    set previous $inst
  }
  set length [llength $order]
  puts [format "chain %d: %d flops, %s at scan_out, %.0f um of links, first %s, last %s" \
    $chain $length [expr {$length % 2 ? "inverted" : "not inverted"}] [expr {double($link) / $dbu}] \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
}

# The enable is held by case analysis in every mode. It is freed here so that
# repair buffers it as a live net, together with the new links.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
adopt_region_buffers
detailed_placement
check_placement -verbose
global_connect
connect_region_supply

write_db $::env(OUT)
