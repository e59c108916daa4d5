source $::env(TIC_ROOT)/flow/common/libraries.tcl
source $::env(TIC_ROOT)/flow/top/settings.tcl
source $::env(TIC_ROOT)/flow/top/macros.tcl
source $::env(TIC_ROOT)/flow/top/region.tcl
source $::env(TIC_ROOT)/flow/common/scan_stitch.tcl

read_db $::env(IN)
read_cell_liberty SS
read_macro_liberty SS
read_sdc $::env(TIC_ROOT)/constraints/tic_top/func.sdc
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

# scan_en is held in every mode, and repair leaves a held net unbuffered, so
# the flow treats it as a signal
unset_case_analysis [get_ports scan_en]

# legalization and wire length first, since the swaps of improve_placement
# pull repair buffers apart (778 ps of slew and -83 ps after them when run last)
adopt_region_buffers
detailed_placement
improve_placement
optimize_mirroring

# Every data input gets a buffer at its pin. Global placement's remove_buffers
# takes out the ones from synthesis.
buffer_ports -inputs

# An output port that a tile drives straight from its pin gets a buffer beside
# the port. buffer_ports -outputs would buffer every output, 430 or so, where
# the rest are driven by the top's own cells; the last sign-off found
# scan_out[0] to scan_out[4] so, from the tiles' scan_out pins.
set block [ord::get_db_block]
set macro_outputs 0
foreach port [$block getBTerms] {
  if {[$port getIoType] ne "OUTPUT" || [$port getNet] eq "NULL"} {
    continue
  }
  set net [$port getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || $driver eq "" || ![[[$driver getInst] getMaster] isBlock]} {
    continue
  }
  regsub -all {[][]} [$port getName] _ name
  set source [odb::dbNet_create $block "${name}tile"]
  $driver disconnect
  $driver connect $source
  port_buffer $port BUFx2_ASAP7_75t_R "${name}port_buffer" $source
  incr macro_outputs
}
puts "$macro_outputs output ports driven by a tile pin buffered"
adopt_region_buffers
detailed_placement

# slew, capacitance and fanout
estimate_parasitics -placement
repair_design
adopt_region_buffers
detailed_placement

# setup only, since hold waits for the clock tree; buffer removal is left out,
# since it takes the port buffers off
estimate_parasitics -placement
repair_timing -setup -skip_buffer_removal -repair_tns 100
adopt_region_buffers
detailed_placement
check_placement -verbose

# supplies of the cells added here
global_connect
connect_region_supply

write_db $::env(OUT)
