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

write_db $::env(OUT)
