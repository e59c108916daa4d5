source $::env(TIC_ROOT)/flow/common/scan.tcl

read_db $::env(IN)

set db [ord::get_db]
set block [ord::get_db_block]

# The scan twin has two pins more, which swapMaster refuses, so each flop is
# rebuilt under its own name with its nets moved across. SE and SI stay open
# until the chains are stitched.
set swapped 0
foreach inst [$block getInsts] {
  set twin [scan_twin [[$inst getMaster] getName]]
  if {$twin eq ""} {
    continue
  }
  set name [$inst getName]
  $inst rename "$name.plain"
  set scan [odb::dbInst_create $block [$db findMaster $twin] $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$scan findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  odb::dbInst_destroy $inst
  incr swapped
}
global_connect
puts "$swapped flops swapped for their scan twins"

write_db $::env(OUT)
