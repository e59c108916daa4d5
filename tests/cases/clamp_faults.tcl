read_db $::env(IN)

set block [ord::get_db_block]

# a clamp bypassed: its loads taken from the region's net at its input
set bypassed [$block findInst {u_clamp_status.g_bit\[0\].u_clamp}]
set region_side [[$bypassed findITerm A] getNet]
set clamped [[$bypassed findITerm Y] getNet]
foreach load [$clamped getITerms] {
  if {[$load isInputSignal]} {
    $load disconnect
    $load connect $region_side
  }
}
puts "EXPECT unclamped: [$region_side getName] from"

# a clamp enabled from scan_en in place of the pass net
set misdriven [$block findInst {u_clamp_read.g_bit\[0\].u_clamp}]
[$misdriven findITerm B] disconnect
[$misdriven findITerm B] connect [$block findNet scan_en]
puts "EXPECT enable: clamp [$misdriven getName] on"

# a region cell left without its supply
foreach inst [$block getInsts] {
  if {[string match u_cal/* [$inst getName]] && [$inst findITerm VDD] ne "NULL"} {
    [$inst findITerm VDD] disconnect
    puts "EXPECT supply: [$inst getName] has its VDD pin on no net"
    break
  }
}

# an always-on signal sent through a region buffer into a clamp
set region_supply [$block findNet VDD_CAL]
set feedthrough [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] fault_feedthrough]
[$feedthrough findITerm VDD] connect $region_supply
[$feedthrough findITerm VSS] connect [$block findNet VSS]
[$feedthrough findITerm A] connect [$block findNet rst_n]
set through_net [odb::dbNet_create $block fault_feedthrough_out]
[$feedthrough findITerm Y] connect $through_net
set fed [$block findInst {u_clamp_status.g_bit\[1\].u_clamp}]
foreach pin {A B} {
  set net [[$fed findITerm $pin] getNet]
  foreach iterm [$net getITerms] {
    set vdd [[$iterm getInst] findITerm VDD]
    if {[$iterm isOutputSignal] && $vdd ne "NULL" && [$vdd getNet] eq $region_supply} {
      [$fed findITerm $pin] disconnect
      [$fed findITerm $pin] connect $through_net
      puts "EXPECT through: rst_n from the always-on side reaches clamp [$fed getName]"
      break
    }
  }
}

# the pass net made to depend on a region register
set pass_driver ""
foreach iterm [[$block findNet isolation_pass] getITerms] {
  if {[$iterm isOutputSignal]} {
    set pass_driver [$iterm getInst]
  }
}
set region_output [[[$block findInst {u_clamp_status.g_bit\[2\].u_clamp}] findITerm A] getNet]
foreach iterm [$pass_driver getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect $region_output
    puts "EXPECT enable_source: isolation_pass depends on region cell"
    break
  }
}

write_db $::env(OUT)
