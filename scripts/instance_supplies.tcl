# Each instance's power net, for the power breakdown by supply.
# usage: IN=final.odb OUT=supplies.tsv openroad -exit scripts/instance_supplies.tcl
read_db $::env(IN)
set file [open $::env(OUT) w]
foreach inst [[ord::get_db_block] getInsts] {
  set supply ""
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "POWER" && [$iterm getNet] ne "NULL"} {
      set supply [[$iterm getNet] getName]
      break
    }
  }
  if {$supply eq ""} {
    error "[$inst getName] has no power net"
  }
  puts $file "[$inst getName]\t$supply"
}
close $file
