source $::env(TIC_ROOT)/flow/common/libraries.tcl

set mode $::env(MODE)
set corner $::env(CORNER)
set report $::env(REPORT)
set work $::env(WORK)
set development [expr {[info exists ::env(FLAT_TIMING_DEVELOPMENT)] && $::env(FLAT_TIMING_DEVELOPMENT) eq "1"}]
if {$corner ni {SS FF}} {
  error "CORNER must be SS or FF, not '$corner'"
}
file mkdir $work [file dirname $report]
file delete -force $report
set inputs {}
set steps {}

proc step {name} {
  set peak 0
  set file [open /proc/self/status]
  regexp -line {^VmHWM:\s+(\d+) kB} [read $file] -> peak
  close $file
  lappend ::steps [format "%-12s %8.1f s %8.0f MB" $name [sta::elapsed_run_time] [expr {$peak / 1024.0}]]
  set ::run_time [format %.0f [sta::elapsed_run_time]]
  set ::peak_memory [format %.0f [expr {$peak / 1024.0}]]
}

# A parasitics file may be left out only in a development session, whose
# report then says so and carries no unannotated count.
proc input_file {name {optional 0}} {
  set path [expr {[info exists ::env($name)] ? $::env($name) : ""}]
  if {$path ne "" && [file isfile $path] && [file readable $path]} {
    lappend ::inputs "read $name [file normalize $path]"
    return $path
  }
  if {$optional} {
    lappend ::inputs "not read $name [expr {$path eq "" ? "(none given)" : $path}]"
    return ""
  }
  error "$name: cannot read '$path'"
}

proc section {title body} {
  sta::redirect_file_append_begin $::report
  sta::report_line "== $title"
  catch {uplevel 1 $body} message options
  sta::report_line ""
  sta::redirect_file_end
  return -options $options $message
}

set tile_netlist [input_file TILE_NETLIST]
set top_netlist [input_file TOP_NETLIST]
set tile_spef [input_file TILE_SPEF $development]
set top_spef [input_file TOP_SPEF $development]
set sdc [input_file SDC]
close [open $report w]

# cells
suppress_msg 1212
foreach flavour $flavours {
  foreach library [list AO_${flavour}VT_${corner}_nldm_211120.lib.gz \
                        INVBUF_${flavour}VT_${corner}_nldm_220122.lib.gz \
                        OA_${flavour}VT_${corner}_nldm_211120.lib.gz \
                        SIMPLE_${flavour}VT_${corner}_nldm_211120.lib.gz] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$library
    lappend inputs "read liberty asap7sc7p5t_$library"
  }

  # The falling arc of a clock gate has a condition that is true once scan_en
  # is held high, and OpenSTA then drops the gate's rising arc, so every flop
  # behind a gate goes unclocked in shift. A copy without that condition is
  # read instead, as the sign-off does.
  set library asap7sc7p5t_SEQ_${flavour}VT_${corner}_nldm_220123.lib
  set file [open $platform/lib/NLDM/$library]
  set text [read $file]
  close $file
  set mended [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
  if {$mended == 0} {
    error "$library: no clock gate arc to mend"
  }
  set file [open $work/$library w]
  puts -nonewline $file $text
  close $file
  read_liberty $work/$library
  lappend inputs "read liberty $library, $mended clock gate arcs without their condition"
}

# The SRAM has a typical view only. It is read as given at both corners, and
# keeps the doubled derate that the top's constraints give it.
read_liberty $platform/lib/NLDM/fakeram7_128x64.lib
lappend inputs "read liberty fakeram7_128x64.lib (typical, at corner $corner)"

step liberty

# flat netlist
read_verilog $tile_netlist
read_verilog $top_netlist
link_design -no_black_boxes tic_top

set tiles {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] eq "tic_tile"} {
    if {![get_property $cell is_hierarchical]} {
      error "[get_full_name $cell] is linked to a library cell, not to the tile's netlist"
    }
    lappend tiles [get_full_name $cell]
  }
}
set tiles [lsort -dictionary $tiles]
if {[llength $tiles] != 8} {
  error "tic_top holds [llength $tiles] tile copies, not 8"
}
set leaf_cells [llength [get_cells -hierarchical -filter "is_hierarchical == 0" *]]
lappend inputs "linked tic_top flat: $leaf_cells leaf instances, tiles [join $tiles {, }]"
step link

# The sign-off writes a flat layout's SPEF with the divider | because its
# names hold slashes, which the netlist reader keeps escaped. That SPEF is
# read from a copy with the divider / and every slash escaped.
proc spef_copy {path name} {
  set file [open $path]
  set text [read $file]
  close $file
  if {![regexp -indices -line {^\*DIVIDER\s+\|\s*$} $text divider]} {
    return $path
  }
  set copy $::work/$name.spef
  lappend ::copies $copy
  set file [open $copy w]
  puts -nonewline $file "[string range $text 0 [expr {[lindex $divider 0] - 1}]]*DIVIDER /"
  puts -nonewline $file [string map {/ \\/} [string range $text [expr {[lindex $divider 1] + 1}] end]]
  close $file
  lappend ::inputs "read $name from a copy with the divider / and its slashes escaped"
  return $copy
}

# The top goes first. A tile's read joins each net that the tile drives out
# to the top's network at the tile pin, while a top read after the tiles
# leaves those nets without parasitics. The tile's part of a net that the top
# drives in is never added, which leaves out under 1 fF on most inputs and
# about 9 fF on the tile's clk port.
set copies {}
foreach name {top_spef tile_spef} {
  if {[set $name] ne ""} {
    set $name [spef_copy [set $name] $name]
  }
}

proc read_parasitics {} {
  global top_spef tile_spef tiles
  if {$top_spef ne ""} {
    read_spef $top_spef
  }
  if {$tile_spef ne ""} {
    foreach tile $tiles {
      read_spef -path $tile $tile_spef
    }
  }
}
read_parasitics
step parasitics

# constraints
set ::clock_tree_built 1
read_sdc $sdc
foreach clock [all_clocks] {
  if {![get_property $clock is_virtual]} {
    set_propagated_clock $clock
  }
}

# on-chip variation and the checks that the sign-off times
set_timing_derate -early 0.95
set_timing_derate -late 1.05
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# The timer keeps the reduced nets that the constraints' clock arrival asked
# for, and the loads set after them reach a net only when it is read again.
read_parasitics
file delete {*}$copies
step constraints

# The mean clock arrival that the port budgets count from takes in the
# tiles' flops here, while the sign-off of the top sees only its own.
section inputs {
  sta::report_line "mode $mode, corner $corner, constraints [file normalize $sdc]"
  foreach line $inputs {
    sta::report_line $line
  }
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $key ,] clock pin
    sta::report_line "port delays on $clock count from the clock arrival at $pin"
  }
}

# A net that the top drives into a tile with more than one load inside
# keeps those loads off the top's network, so its driver shows as partly
# annotated. Those drivers are counted apart, and any other driver without
# parasitics fails the run.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [split [string trim [sta::redirect_string_end]] \n]
set counts [lsearch -all -inline -regexp $annotation {^Found \d+ }]
if {[llength $counts] != 2 ||
    ![regexp {^Found \d+ unannotated drivers} [lindex $counts 0]] ||
    ![regexp {^Found \d+ partially unannotated drivers} [lindex $counts 1]]} {
  error "report_parasitic_annotation gave no counts"
}

proc tile_of_name {name} {
  foreach tile $::tiles {
    if {[string match $tile/* $name]} {
      return $tile
    }
  }
  return ""
}

# An input port that nothing reads has no wire to annotate, so it is counted
# apart and named.
proc unread_port {name} {
  if {![llength [get_ports -quiet $name]]} {
    return 0
  }
  set net [get_nets -quiet $name]
  expr {![llength $net] || ![llength [get_pins -quiet -of_objects $net]]}
}

set missing 0
set unread {}
set partial {}
foreach line $annotation {
  if {[regexp {^Found \d+ (partially )?unannotated} $line -> part]} {
    set kind [expr {$part eq "" ? "missing" : "partial"}]
  } elseif {$kind eq "missing"} {
    if {[regexp {^\s*(\S+)$} $line -> driver] && [unread_port $driver]} {
      lappend unread $driver
    } else {
      incr missing
    }
  } elseif {[regexp {^ (\S+)$} $line -> driver]} {
    dict set partial $driver {}
  } elseif {[regexp {^  (\S+)$} $line -> load]} {
    dict lappend partial $driver $load
  }
}
set into_tile 0
dict for {driver loads} $partial {
  set tiles_reached [lsort -unique [lmap load $loads {tile_of_name $load}]]
  if {[tile_of_name $driver] eq "" && [llength $tiles_reached] == 1 && [lindex $tiles_reached 0] ne ""} {
    incr into_tile
  } else {
    incr missing
  }
}
if {$top_spef eq "" || $tile_spef eq ""} {
  set missing none
  set into_tile none
}

# the counts, with the first 20 drivers of each
section parasitics {
  set shown 0
  foreach line $annotation {
    if {[string match "Found *" $line]} {
      set shown 0
      sta::report_line $line
    } elseif {[incr shown] <= 20} {
      sta::report_line $line
    }
  }
  sta::report_line "every net driven into a tile is timed without the tile's wire inside the pin, and $into_tile of their drivers have loads beyond it"
  sta::report_line "[llength $unread] unannotated drivers are input ports that nothing reads, and are not counted: [join $unread { }]"
}

# Worst slack and total negative slack, in ps, with recovery and gating
# checks counted with setup and removal with hold.
proc slack_figures {side} {
  set worst [sta::worst_slack_cmd $side]
  if {abs($worst) > 1.0} {
    return [list none none]
  }
  return [list [format %.1f [sta::time_sta_ui $worst]] \
               [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]]
}
lassign [slack_figures max] setup_worst setup_total
lassign [slack_figures min] hold_worst hold_total
step timing

section "worst setup path" {
  report_checks -path_delay max -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 1
}
section "worst hold path" {
  report_checks -path_delay min -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 1
}

# tile boundary
proc tile_of {pin} {
  set top [lindex [split [get_full_name $pin] /] 0]
  return [expr {$top in $::tiles ? $top : ""}]
}

proc crossing {path_end} {
  set from [tile_of [get_property $path_end startpoint]]
  set to [tile_of [get_property $path_end endpoint]]
  if {$from ne "" && $to ne ""} {
    return [expr {$from eq $to ? "out of and into $from" : "$from to $to"}]
  }
  if {$from ne ""} {
    return "out of $from"
  }
  return [expr {$to ne "" ? "into $to" : "through a tile"}]
}

# The tile pins that each path crosses, from the top's nets on either side of
# the tile's part, with its slack and ends, for the comparison with the top's
# own view of the tiles (scripts/edge_timing.tcl)
proc edge_paths {paths file_name} {
  set file [open $file_name w]
  foreach path $paths {
    set pins [lmap point [get_property $path points] {get_property $point pin}]
    set crossed {}
    set previous ""
    foreach pin $pins {
      set inside [tile_of $pin]
      if {$previous ne "" && [tile_of $previous] ne $inside} {
        set outside [expr {$inside eq "" ? $pin : $previous}]
        set tile [expr {$inside eq "" ? [tile_of $previous] : $inside}]
        set found [lsearch -all -inline -glob [lmap other [get_pins -of_objects [get_nets -of_objects $outside]] {get_full_name $other}] $tile/*]
        if {[llength $found] != 1} {
          error "[get_full_name $previous] to [get_full_name $pin]: [llength $found] pins of $tile on the net"
        }
        lappend crossed [lindex $found 0]
      }
      set previous $pin
    }
    if {![llength $crossed]} {
      error "a boundary path crosses no tile pin"
    }
    puts $file [format "%.2f %s %s %s" [get_property $path slack] [get_full_name [get_property $path startpoint]] \
      [join $crossed ,] [get_full_name [get_property $path endpoint]]]
  }
  close $file
}

# One search through every tile pin gives the worst boundary path to each
# endpoint. A copy's worst path out is taken from those, so it is missed
# where an endpoint outside has a worse path from another copy.
proc boundary {side} {
  set pins [get_pins [lmap tile $::tiles {string cat $tile /*}]]
  set paths [find_timing_paths -path_delay $side -through $pins -sort_by_slack \
    -group_path_count 1000000 -endpoint_path_count 1]
  if {![llength $paths]} {
    sta::report_line "no path crosses a tile boundary"
    return none
  }

  set into {}
  set out {}
  foreach path $paths {
    set slack [get_property $path slack]
    set from [tile_of [get_property $path startpoint]]
    set to [tile_of [get_property $path endpoint]]
    if {$to ne "" && ![dict exists $into $to]} {
      dict set into $to [format %.1f $slack]
    }
    if {$from ne "" && ![dict exists $out $from]} {
      dict set out $from [format %.1f $slack]
    }
  }
  sta::report_line "[llength $paths] endpoints with a path through a tile pin"
  sta::report_line ""
  sta::report_line [format "%-9s %12s %12s" tile "into ps" "out of ps"]
  foreach tile $::tiles {
    sta::report_line [format "%-9s %12s %12s" $tile \
      [expr {[dict exists $into $tile] ? [dict get $into $tile] : "none"}] \
      [expr {[dict exists $out $tile] ? [dict get $out $tile] : "none"}]]
  }

  sta::report_line ""
  sta::report_line [format "%10s  %-24s %s" "slack ps" crossing "startpoint -> endpoint"]
  foreach path [lrange $paths 0 19] {
    sta::report_line [format "%10.1f  %-24s %s -> %s" [get_property $path slack] [crossing $path] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }

  if {$side eq "min" && [info exists ::env(EDGE_PATHS)] && $::env(EDGE_PATHS) ne ""} {
    edge_paths [lrange $paths 0 19] $::env(EDGE_PATHS)
  }

  # the next search frees the path ends
  set path [lindex $paths 0]
  set worst [format %.1f [get_property $path slack]]
  set from [get_property $path startpoint]
  set to [get_property $path endpoint]
  sta::report_line ""
  report_checks -path_delay $side -from $from -through $pins -to $to \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1
  return $worst
}

section "boundary setup paths" {
  set boundary_setup [boundary max]
}
section "boundary hold paths" {
  set boundary_hold [boundary min]
}

step boundary


section session {
  foreach line $steps {
    sta::report_line $line
  }
}

section summary {
  sta::report_line "mode $mode"
  sta::report_line "corner $corner"
  sta::report_line "setup_worst_ps $setup_worst"
  sta::report_line "setup_total_ps $setup_total"
  sta::report_line "hold_worst_ps $hold_worst"
  sta::report_line "hold_total_ps $hold_total"
  sta::report_line "boundary_setup_worst_ps $boundary_setup"
  sta::report_line "boundary_hold_worst_ps $boundary_hold"
  sta::report_line "unannotated_drivers $missing"
  sta::report_line "tile_input_partial_drivers $into_tile"
  sta::report_line "run_time_s $run_time"
  sta::report_line "peak_memory_mb $peak_memory"
}
