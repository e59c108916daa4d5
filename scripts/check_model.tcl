source $::env(TIC_ROOT)/flow/common/libraries.tcl

set side $::env(SIDE)
set corner $::env(CORNER)
set flat_slacks $::env(FLAT_SLACKS)
if {$side ni {flat model}} {
  error "SIDE must be flat or model, not '$side'"
}

proc input_file {name} {
  set path [expr {[info exists ::env($name)] ? $::env($name) : ""}]
  if {$path eq "" || ![file isfile $path] || ![file readable $path]} {
    error "$name: cannot read '$path'"
  }
  return $path
}

# cells, with the SRAM for the constraints that name it
suppress_msg 1212
foreach flavour $flavours {
  foreach library [list AO_${flavour}VT_${corner}_nldm_211120.lib.gz \
                        INVBUF_${flavour}VT_${corner}_nldm_220122.lib.gz \
                        OA_${flavour}VT_${corner}_nldm_211120.lib.gz \
                        SIMPLE_${flavour}VT_${corner}_nldm_211120.lib.gz \
                        SEQ_${flavour}VT_${corner}_nldm_220123.lib] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$library
  }
}
read_liberty $platform/lib/NLDM/fakeram7_128x64.lib

# Every port's worst setup and hold slack in ps, or none where no
# constrained path starts or ends there. Clock ports are left out.
proc port_slacks {} {
  if {[info exists ::env(SHOW_PATHS)]} {
    foreach name $::env(SHOW_PATHS) {
      set port [get_ports $name]
      set option [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
      report_checks $option $port -path_delay min_max -format full_clock_expanded -fields {slew cap} -digits 1
    }
  }
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set found {}
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    set direction [get_property $port direction]
    set row [list $name $direction]
    foreach side {max min} {
      set paths [find_timing_paths [expr {$direction eq "input" ? "-from" : "-to"}] $port -path_delay $side]
      lappend row [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none"}]
    }
    lappend found $row
  }
  return $found
}

# The constraints count port delays from the clock pin of the register
# nearest the mean clock arrival, which the model does not have. Both
# sessions drop the reference pin and move each delay by the clock's mean
# arrival in the flat netlist instead, later on inputs and earlier on
# outputs, so that both time the same budgets.
set shifts [dict create]
proc moved_delay {direction arguments} {
  set clock ""
  set positions {}
  set kept {}
  for {set i 0} {$i < [llength $arguments]} {incr i} {
    set word [lindex $arguments $i]
    if {$word eq "-reference_pin"} {
      incr i
      continue
    }
    if {$word eq "-clock"} {
      set clock [lindex $arguments [incr i]]
      lappend kept -clock $clock
      continue
    } elseif {![string match -* $word] || [string is double -strict $word]} {
      lappend positions [llength $kept]
    }
    lappend kept $word
  }
  if {$clock eq ""} {
    return $kept
  }
  if {![dict exists $::shifts $clock]} {
    if {$::side ne "flat"} {
      error "no mean arrival of $clock from the flat session"
    }
    dict set ::shifts $clock [mean_clock_arrival $clock]
  }
  set index [lindex $positions 0]
  set value [expr {[lindex $kept $index] + $direction * [dict get $::shifts $clock]}]
  return [lreplace $kept $index $index $value]
}
rename ::set_input_delay ::budget_set_input_delay
rename ::set_output_delay ::budget_set_output_delay
proc ::set_input_delay {args} {
  uplevel 1 [list ::budget_set_input_delay {*}[moved_delay 1 $args]]
}
proc ::set_output_delay {args} {
  uplevel 1 [list ::budget_set_output_delay {*}[moved_delay -1 $args]]
}

set sdc [input_file SDC]
if {$side eq "flat"} {

  # the top on its own netlist and parasitics, tiles as their models
  read_liberty [input_file TILE_LIB]
  read_verilog [input_file NETLIST]
  link_design tic_top
  read_spef [input_file SPEF]

  # derates and uncertainty as sign-off has them, from the constraints
  set ::clock_tree_built 1
  read_sdc $sdc

  # The clock arrival that the constraints ask for times the design, and
  # the port loads set after it reach a net only when it is read again.
  read_spef $::env(SPEF)

  set file [open $flat_slacks w]
  if {![dict size $shifts]} {
    error "the constraints gave no port delay against a clock"
  }
  dict for {clock shift} $shifts {
    puts $file [list mean_arrival $clock [format %.1f $shift]]
  }
  foreach row [port_slacks] {
    puts $file [list port {*}$row]
  }
  close $file
  puts "wrote the port slacks and [dict size $shifts] mean arrivals to $flat_slacks"
  exit 0
}

# flat figures
set tolerance $::env(TOLERANCE_PS)
set report $::env(REPORT)
set file [open [input_file FLAT_SLACKS]]
set flat [dict create]
foreach line [split [string trim [read $file]] \n] {
  switch -- [lindex $line 0] {
    mean_arrival {
      lassign $line - clock shift
      dict set shifts $clock $shift
    }
    port {
      lassign $line - name direction setup hold
      dict set flat $name [list $direction $setup $hold]
    }
    default {
      error "$flat_slacks: unparsed line '$line'"
    }
  }
}
close $file
if {![dict size $flat] || ![dict size $shifts]} {
  error "$flat_slacks holds no ports or no reference arrivals"
}

# wrapper around the model, one net for each port; the model times the late
# paths, and its early companion, which gives the clock-to-output arcs their
# earliest arrivals, times the early ones
set model_lib [input_file MODEL_LIB]
set early_lib [input_file MODEL_EARLY_LIB]
read_liberty -max $model_lib
set cell [get_lib_cells */tic_top]
if {[llength $cell] != 1} {
  error "$model_lib: no single cell tic_top"
}
set widths [dict create]
set directions [dict create]
foreach pin [get_lib_pins [get_full_name $cell]/*] {
  set name [get_property $pin name]
  if {[regexp {^(.+)\[(\d+)\]$} $name -> bus bit]} {
    set name $bus
    dict set widths $name [expr {max($bit + 1, [dict exists $widths $name] ? [dict get $widths $name] : 0)}]
  } elseif {![dict exists $widths $name]} {
    dict set widths $name 0
  }
  dict set directions $name [get_property $pin direction]
}
set wrapper [file rootname $report].v
set file [open $wrapper w]
puts $file "module tic_top_wrapper ([join [dict keys $widths] {, }]);"
dict for {name width} $widths {
  puts $file "  [dict get $directions $name] [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]$name;"
}
puts $file "  tic_top u_block ([join [lmap name [dict keys $widths] {string cat . $name ( $name )}] {, }]);"
puts $file "endmodule"
close $file
read_liberty -min $early_lib
if {[llength [get_lib_cells */tic_top]] != 2} {
  error "$early_lib: no single cell tic_top"
}
read_verilog $wrapper
link_design tic_top_wrapper

# The constraints' derates act on the model's delay arcs as a chip's would,
# and its setup and hold tables carry them on the block's own paths.
set ::clock_tree_built 1
read_sdc $sdc

# comparison, one row for each group of ports
set model [dict create]
foreach row [port_slacks] {
  dict set model [lindex $row 0] [lrange $row 1 end]
}
proc group_of {name} {
  regsub {\[\d+\]$} $name {} group
  return $group
}
proc worse {a b} {
  if {$a eq "none"} { return $b }
  if {$b eq "none"} { return $a }
  return [expr {min($a, $b)}]
}

set excluded [expr {[info exists ::env(EXCLUDED_PORTS)] ? $::env(EXCLUDED_PORTS) : ""}]
set problems {}
set rows {}
set groups [dict create]
foreach name [lsort -dictionary [lsort -unique [concat [dict keys $flat] [dict keys $model]]]] {
  set group [group_of $name]
  if {![dict exists $groups $group]} {
    dict set groups $group [dict create ports 0 flat_setup none model_setup none flat_hold none model_hold none \
      setup_difference 0.0 hold_difference 0.0 worst_port "" failed 0]
  }
  set entry [dict get $groups $group]
  dict incr entry ports
  if {$name in $excluded} {
    dict set entry failed -1
    dict set groups $group $entry
    continue
  }

  # supply ports are in the netlist only, and have no path
  if {![dict exists $flat $name] || ![dict exists $model $name]} {
    set present [expr {[dict exists $flat $name] ? [dict get $flat $name] : [dict get $model $name]}]
    if {[lindex $present 1] ne "none" || [lindex $present 2] ne "none"} {
      lappend problems "$name: a timed port of only the [expr {[dict exists $flat $name] ? "flat netlist" : "model"}]"
      dict set entry failed 1
    }
    dict set groups $group $entry
    continue
  }
  lassign [dict get $flat $name] - flat_setup flat_hold
  lassign [dict get $model $name] - model_setup model_hold
  foreach kind {setup hold} {
    set from_flat [set flat_$kind]
    set from_model [set model_$kind]
    dict set entry flat_$kind [worse [dict get $entry flat_$kind] $from_flat]
    dict set entry model_$kind [worse [dict get $entry model_$kind] $from_model]
    if {$from_flat eq "none" && $from_model eq "none"} continue
    if {$from_flat eq "none" || $from_model eq "none"} {
      lappend problems "$name: $kind slack $from_flat flat, $from_model in the model"
      dict set entry failed 1
      continue
    }
    set difference [expr {$from_model - $from_flat}]
    lappend rows [format "%-16s %-5s %10.1f %10.1f %8.1f" $name $kind $from_flat $from_model $difference]
    if {abs($difference) > abs([dict get $entry ${kind}_difference])} {
      dict set entry ${kind}_difference $difference
      dict set entry worst_port $name
    }
    if {abs($difference) > $tolerance} {
      lappend problems [format "%s: %s slack %.1f ps in the model, %.1f ps flat" $name $kind $from_model $from_flat]
      dict set entry failed 1
    }
  }
  dict set groups $group $entry
}

set lines {}
lappend lines "model [file normalize $model_lib], early [file normalize $early_lib], constraints [file normalize $sdc], corner $corner"
dict for {clock shift} $shifts {
  lappend lines [format "port delays on %s count from its mean arrival in the flat netlist, %.1f ps" $clock $shift]
}
lappend lines "derates and uncertainty from the constraints on both sides"
lappend lines "tolerance $tolerance ps on every port's setup and hold slack"
if {[llength $excluded]} {
  lappend lines "not compared: [join $excluded { }]"
}
lappend lines ""
lappend lines [format "%-14s %5s %10s %10s %8s %10s %10s %8s  %s" group ports "setup flat" "model" "diff" "hold flat" "model" "diff" result]
dict for {group entry} $groups {
  dict with entry {
    lappend lines [format "%-14s %5d %10s %10s %8.1f %10s %10s %8.1f  %s" $group $ports $flat_setup $model_setup \
      $setup_difference $flat_hold $model_hold $hold_difference [lindex {"not compared" pass FAIL} [expr {$failed + 1}]]]
  }
}
set failures [lmap problem $problems {string cat "FAIL " $problem}]
set file [open $report w]
puts $file [join $lines \n]
if {[llength $problems]} {
  puts $file ""
  puts $file "[llength $problems] ports outside the tolerance or timed on one side only:"
  puts $file [join $failures \n]
  lappend lines ""
  lappend lines "[llength $problems] ports outside the tolerance or timed on one side only, the first 30:"
  lappend lines {*}[lrange $failures 0 29]
}
puts $file ""
puts $file [format "%-16s %-5s %10s %10s %8s" port check flat model diff]
puts $file [join $rows \n]
close $file
puts [join $lines \n]
exit [expr {[llength $problems] ? 1 : 0}]
