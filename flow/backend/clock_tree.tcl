source $::env(TIC_ROOT)/flow/backend/corners.tcl
source $::env(TIC_ROOT)/flow/backend/reports.tcl

set sdc $::env(TIC_ROOT)/constraints/tic_tile/func.sdc

read_db $::env(IN)
read_corner_liberty {SS FF}
read_sdc $sdc
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

# The platform estimates clock wires at 51 ohm/um. The tree is routed on M4 to
# M6 and sized with M5's figure (19 ohm/um) instead.
set_wire_rc -clock -layer M5

# The gating check of an ICG lies one setup time (88 ps at SS for ICGx1, 67 for
# ICGx2, both at a 150 ps slew) before its clock pin, and the enables come from ports through five
# levels of logic, so every gate is taken one size up.
set block [ord::get_db_block]
set gates [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ICGx1_ASAP7_75t_R"} continue
  set inst
}]
foreach gate $gates {
  $gate swapMaster [[ord::get_db] findMaster ICGx2_ASAP7_75t_R]
}

# tree
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list BUFx12_ASAP7_75t_L \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 60 \
  -repair_clock_nets -dont_use_dummy_load

# The builder gives each gated net a root buffer above two leaf buffers. Each
# root buffer is moved ahead of its gate: the gated flops keep their latency,
# and the gate's clock, and with it the gating check, arrives one buffer later.
# There it drives one pin, so it becomes a BUFx4: as a BUFx12 it drew 7 uW on
# the workload, 0.23 mW for the 32 gates (release 1.5).
set gate_clock_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  set root ""
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      set root [$iterm getInst]
    }
  }
  if {[llength [$gated getITerms]] != 2 || ![string match BUF* [[$root getMaster] getName]]} {
    error "[$gate getName] drives more than its root buffer"
  }
  set leaf [[$gate findITerm CLK] getNet]
  set tree [[$root findITerm Y] getNet]
  set delayed [odb::dbNet_create $block "[$gated getName].early"]
  foreach iterm [list [$gate findITerm CLK] [$gate findITerm GCLK] [$root findITerm A] [$root findITerm Y]] {
    $iterm disconnect
  }
  [$root findITerm A] connect $leaf
  [$root findITerm Y] connect $delayed
  [$gate findITerm CLK] connect $delayed
  [$gate findITerm GCLK] connect $tree
  $root swapMaster $gate_clock_buffer
  $root setLocation {*}[$gate getLocation]
  $delayed setSigType CLOCK
  odb::dbNet_destroy $gated
}

# The builder also moves each gate out among its flops, up to 47 um from the
# logic that computes its enable. That wire, driven by one small gate, slows the
# enable and its slew raises the gate's setup time, so a buffer beside the logic
# drives it.
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
foreach gate $gates {
  set enable [[$gate findITerm ENA] getNet]
  foreach iterm [$enable getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  lassign [$driver getLocation] x0 y0
  lassign [$gate getLocation] x1 y1
  if {abs($x1 - $x0) + abs($y1 - $y0) < 10 * [$block getDbUnitsPerMicron]} {
    continue
  }
  set buffer [odb::dbInst_create $block $buffer_master "[$gate getName].enable_buffer"]
  $buffer setLocation $x0 $y0
  $buffer setPlacementStatus PLACED
  set far [odb::dbNet_create $block "[$enable getName].far"]
  [$gate findITerm ENA] disconnect
  [$gate findITerm ENA] connect $far
  [$buffer findITerm A] connect $enable
  [$buffer findITerm Y] connect $far
}
detailed_placement

# Port budgets count from the mean clock arrival, which exists only now, so
# the constraints are read again before any repair.
set ::clock_tree_built 1
read_sdc $sdc
estimate_parasitics -placement
report_stage "after the tree"

# repair
# The hold margin at FF covers the step from estimated to extracted wires and
# the 4 to 6 ps by which hold inside a tile reads worse in a flat run of the top.
set hold_margin 15
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
detailed_placement

# The hold buffers move the mean arrival, and with it the port budgets.
read_sdc $sdc
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_stage "after repair"

write_db $::env(OUT)
