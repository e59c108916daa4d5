read_db $::env(DB)

set block [ord::get_db_block]
set region [$block findNet VDD_CAL]
if {$region eq "NULL"} {
  puts "no net VDD_CAL in $::env(DB)"
  exit 1
}

# names as write_verilog gives them, without the database's escapes
set file [open $::env(OUT) w]
set count 0
foreach inst [$block getInsts] {
  set pin [$inst findITerm VDD]
  if {$pin ne "NULL" && [$pin getNet] eq $region} {
    puts $file [string map {"\\" ""} [$inst getName]]
    incr count
  }
}
close $file
puts "$count instances on VDD_CAL"
if {$count == 0} {
  exit 1
}
