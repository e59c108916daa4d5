source $::env(TIC_ROOT)/flow/common/libraries.tcl
source $::env(TIC_ROOT)/flow/common/scan_stitch.tcl

read_db $::env(IN)
read_cell_liberty SS
read_sdc $::env(TIC_ROOT)/constraints/tic_tile/func.sdc
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# scan flops, all on clk
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set source [clock_source $inst]
    if {$source ne "clk"} {
      error "[$inst getName] is clocked from '$source', not from clk"
    }
    lappend flops [list [lindex [centre $inst] 1] $inst]
  }
}

# Chain 0 takes the northern half of the flops (positions 0 and 1) and chain 1
# the southern half, matching the pins at the north and south ends of the edges.
set flops [lmap entry [lsort -integer -decreasing -index 0 $flops] {lindex $entry 1}]
set half [expr {([llength $flops] + 1) / 2}]
set members [list [lrange $flops 0 $half-1] [lrange $flops $half end]]

# enable
set enable_port [$block findBTerm scan_en]
set enable [port_buffer $enable_port BUFx2_ASAP7_75t_R scan_en_buffer]
foreach iterm [[$enable_port getNet] getITerms] {
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    $iterm disconnect
    $iterm connect $enable
  }
}

# chains
set outputs [list [$block findBTerm {scan_out[0]}] [$block findBTerm {scan_out[1]}]]
free_tied_ports $outputs

set column_width [expr {round(3.0 * $dbu)}]
for {set chain 0} {$chain < 2} {incr chain} {
  set input_port [$block findBTerm "scan_in\[$chain\]"]
  set input [port_buffer $input_port BUFx2_ASAP7_75t_R scan_in_buffer_$chain]

  set chain_flops [lindex $members $chain]
  set ys [lmap inst $chain_flops {lindex [centre $inst] 1}]
  set middle [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  set pin [[lindex [$input_port getBPins] 0] getBBox]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set order [order_by_columns $chain_flops $column_width [expr {$pin_y > $middle}]]

  set last [stitch_chain $order $input $enable]
  port_buffer [lindex $outputs $chain] BUFx2_ASAP7_75t_R scan_out_buffer_$chain $last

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
detailed_placement
check_placement -verbose
global_connect

write_db $::env(OUT)
