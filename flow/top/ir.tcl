source $::env(TIC_ROOT)/flow/common/libraries.tcl
source $::env(TIC_ROOT)/flow/top/settings.tcl
source $::env(TIC_ROOT)/flow/top/macros.tcl
source $::env(TIC_ROOT)/flow/top/bumps.tcl

read_db $::env(IN)
read_cell_liberty TT
read_macro_liberty TT
read_sdc $::env(TIC_ROOT)/constraints/tic_top/func.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

# The platform gives M8 and M9 no resistance (PSM-0021), so they take the
# extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0.15
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0.15

# power
# Full-scale random codes at every position: every net changes in half the
# cycles, set on each net rather than propagated, as for the tile. Each tile
# draws what its own placed database gives under the same activity, and each
# SRAM the 3 mW of the specification. Note that set_pdnsim_inst_power adds to
# the power that the timer gives an instance, it does not replace it.
set_power_activity -global -activity 0.5 -duty 0.5
report_power

set scene [sta::cmd_scene]
proc timer_power {inst} {
  global scene
  lindex [sta::instance_power [sta::find_instance [$inst getName]] $scene] 3
}

set file [open $::env(TILE_POWER)]
set tile_power [string trim [read $file]]
close $file
set total_power [lindex [sta::design_power $scene] 3]
foreach tile [instances_of tic_tile] {
  set added [expr {$tile_power - [timer_power $tile]}]
  set_pdnsim_inst_power -inst [$tile getName] -power $added
  set total_power [expr {$total_power + $added}]
}
foreach sram [instances_of fakeram7_128x64] {
  set added [expr {0.003 - [timer_power $sram]}]
  set_pdnsim_inst_power -inst [$sram getName] -power $added
  set total_power [expr {$total_power + $added}]
}

# clock gates
# Until the tree is built each clock gate drives its whole clock net, whose
# switching power would enter the grid at that one cell (0.77 mW on the
# region's gate, 39 mV at its M1 pin). It is moved to the registers that the
# gate clocks, where the tree's last buffers will draw it.
set block [ord::get_db_block]
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set switching [lindex [sta::instance_power [sta::find_instance [$gate getName]] $scene] 1]
  set sinks [lmap pin [[[$gate findITerm GCLK] getNet] getITerms] {expr {[$pin isInputSignal] ? [$pin getInst] : [continue]}}]
  set_pdnsim_inst_power -inst [$gate getName] -power [expr {-$switching}]
  foreach sink $sinks {
    set_pdnsim_inst_power -inst [$sink getName] -power [expr {$switching / [llength $sinks]}]
  }
}

# drop
# Each bump feeds its net's M9 straps under its 16 um pad.
set supply 0.70
set bumps [bump_map]
file mkdir $::env(REPORTS)
set summary {}
foreach net {VDD VDD_CAL VSS} {
  set sources $::env(REPORTS)/$net.vsrc
  set file [open $sources w]
  set count 0
  foreach bump $bumps {
    lassign $bump bump_net x y
    if {$bump_net eq $net} {
      puts $file [format "%.3f, %.3f, %.1f, %.2f" $x $y $bump_pad [expr {$net eq "VSS" ? 0.0 : $supply}]]
      incr count
    }
  }
  close $file
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VSS" ? 0.0 : $supply}]
  analyze_power_grid -net $net -vsrc $sources -voltage_file $::env(REPORTS)/ir_$net.csv
  set drop 0.0
  set file [open $::env(REPORTS)/ir_$net.csv]
  gets $file
  while {[gets $file line] >= 0} {
    set drop [expr {max($drop, abs([lindex [split $line ,] end] - ($net eq "VSS" ? 0.0 : $supply)))}]
  }
  close $file
  lappend summary [list $net $count $drop]
}

# The same feed points for sign-off's [power] sources: a point on each of the
# net's M9 straps under each pad.
set dbu [$block getDbUnitsPerMicron]
set file [open $::env(REPORTS)/sources.toml w]
foreach net {VDD VDD_CAL VSS} {
  set points {}
  foreach bump $bumps {
    lassign $bump bump_net x y
    if {$bump_net ne $net} {
      continue
    }
    foreach wire [[$block findNet $net] getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
          continue
        }
        set middle [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        if {abs($middle - $x) <= $bump_pad / 2 && [$box yMin] <= $y * $dbu && [$box yMax] >= $y * $dbu} {
          lappend points [format {["M9", %.3f, %.3f]} $middle $y]
        }
      }
    }
  }
  puts $file "sources.$net = \[[join $points {, }]\]"
}
close $file

puts [format "power: %.1f mW in all, of which tiles 8 x %.2f mW and SRAMs 2 x 3.00 mW" \
  [expr {$total_power * 1e3}] [expr {$tile_power * 1e3}]]
puts "net      bumps  drop (mV)  drop (%)  at 1.25x (%)"
foreach entry $summary {
  lassign $entry net count drop
  set percent [expr {100.0 * $drop / $supply}]
  puts [format "%-8s %5d  %9.2f  %8.2f  %12.2f" $net $count [expr {$drop * 1e3}] $percent [expr {1.25 * $percent}]]
}
