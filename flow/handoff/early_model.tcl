# The early companion of a timing model.
#
# write_timing_model gives each clock-to-output arc one table for each output
# transition, from the latest arrival at the port, and the early and late
# paths to an output then share the late value. A port whose shortest and
# longest paths differ has its hold slack overstated by that spread: on the
# build of beca553, scan_out[19] read 90 ps more hold slack in the top's SS
# model than in flat timing, its shortest path coming from the chain's last
# flop and its longest through the isolation clamp's enable. Liberty carries
# early delays in a library of their own, which STA reads with
# read_liberty -min. This writes one: a copy of the model whose
# clock-to-output tables are moved, port by port, clock by clock and
# transition by transition, by the earliest arrival less the latest one,
# both timed in this session at the load that the constraints give the port.
# Transition tables and every other group are copied unchanged.

# the arrival at the last point of the worst path, or "" if there is none
proc port_arrival {clock port edge min_max} {
  set paths [find_timing_paths -from $clock -${edge}_to $port -path_delay $min_max]
  if {![llength $paths]} {
    return ""
  }
  return [get_property [lindex [get_property [lindex $paths 0] points] end] arrival]
}

# the worst slack of each input port, by the data's edge, and the arrival at
# the port on that path, as a dict keyed by port and edge
proc input_slacks {path_delay} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set slacks [dict create]
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
      continue
    }
    foreach edge {rise fall} {
      set paths [find_timing_paths -${edge}_from $port -path_delay $path_delay]
      if {[llength $paths]} {
        set path [lindex $paths 0]
        dict set slacks [list $name $edge] \
          [list [get_property $path slack] [get_property [lindex [get_property $path points] 0] arrival]]
      }
    }
  }
  return $slacks
}

# The slack that the early and late derates take from the worst setup (max)
# or hold (min) path out of each input, as a dict keyed by port and edge.
# The input delays count from a flop's clock arrival inside the block, which
# the derates move too, so the arrival at the port is taken out: a later
# arrival there adds as much to the hold slack and takes it from the setup.
proc derate_shifts {path_delay derates} {
  lassign $derates early_factor late_factor
  set nominal [input_slacks $path_delay]
  set_timing_derate -early $early_factor
  set_timing_derate -late $late_factor
  set derated [input_slacks $path_delay]
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
  set check [expr {$path_delay eq "min" ? "hold" : "setup"}]
  set sign [expr {$path_delay eq "min" ? -1 : 1}]
  set shifts [dict create]
  dict for {key figures} $nominal {
    if {![dict exists $derated $key]} {
      error "$key: a $check path without derates and none with them"
    }
    lassign $figures slack arrival
    lassign [dict get $derated $key] derated_slack derated_arrival
    set shift [expr {$slack - $derated_slack + $sign * ($arrival - $derated_arrival)}]
    if {$shift < -0.05} {
      error "$key: the derates raise the $check slack by [format %.2f [expr {-$shift}]] ps"
    }
    dict set shifts $key [expr {max($shift, 0.0)}]
  }
  return $shifts
}

# The model's lines with the constraint tables of the given timing types
# moved by the shift of their pin and data edge, followed by the number of
# tables moved, the largest shift and where it is.
proc moved_check_tables {model lines types shifts} {
  set out {}
  set pin ""
  set type ""
  set table ""
  set tables 0
  set largest 0.0
  set largest_at ""
  foreach line $lines {
    if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{} $line -> pin]} {
      set type ""
    } elseif {[regexp {^\s*timing_type\s*:\s*(\S+)\s*;} $line -> type]} {
    } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)\s*\(} $line -> table]} {
    } elseif {$type in $types && $table in {rise_constraint fall_constraint} && [regexp {^\s*values\s*\(} $line]} {
      set edge [expr {$table eq "rise_constraint" ? "rise" : "fall"}]
      if {![dict exists $shifts [list $pin $edge]]} {
        error "$model: $pin has a $type table for a $edge, and no path was timed from it"
      }
      if {![regexp {^(\s*values\s*\(\s*")([^"]*)("\s*\)\s*;\s*)$} $line -> head numbers tail]} {
        error "$model: $pin has a $type table over several lines, which this does not read"
      }
      set shift [dict get $shifts [list $pin $edge]]
      if {$shift > $largest} {
        set largest $shift
        set largest_at "$pin $edge"
      }
      set values [lmap value [split $numbers ,] {format %.5f [expr {[string trim $value] + $shift}]}]
      lappend out "$head[join $values ,]$tail"
      incr tables
      continue
    }
    lappend out $line
  }
  if {$tables == 0} {
    error "$model: no $types table found to move"
  }
  return [list $out $tables $largest $largest_at]
}

# The model's setup tables, moved in place by the slack that the derates
# take from the worst setup path out of each input. A chip derates a model's
# delay arcs and none of its checks, and a setup check in the model holds the
# block's own data and clock paths at a derate of 1.0.
proc derate_setup_checks {model derates} {
  set shifts [derate_shifts max $derates]
  set in [open $model]
  set lines [split [read $in] \n]
  close $in
  lassign [moved_check_tables $model $lines {setup_rising setup_falling} $shifts] lines tables largest largest_at
  set file [open $model w]
  puts -nonewline $file [join $lines \n]
  close $file
  puts [format "model %s: %d setup tables moved for the derates %s, the most by %.1f ps (%s)" \
    $model $tables $derates $largest $largest_at]
}

# $model: the Liberty file that write_timing_model wrote in this session
# $early: the file to write
# $library: the early library's name
# $derates: empty, or the early and late derates of the level above. The
# model's hold checks hold the block's own clock and data paths undivided, and
# the level above derates no check, so its hold at an input would come out
# kinder than flat timing by the derate on those paths (about 7 ps at the
# tile's inputs at FF). With the derates given, each input's hold tables move
# by the hold slack that they take from the worst path out of that input.
proc write_early_model {model early library {derates {}}} {
  if {[llength $derates]} {
    set hold_shifts [derate_shifts min $derates]
  }

  # the clock port of each clock, as the model names its related pin
  set clock_of_port [dict create]
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      dict set clock_of_port [get_full_name $source] $clock
    }
  }

  set in [open $model]
  set lines [split [read $in] \n]
  close $in

  set out {}
  set pin ""
  set related ""
  set type ""
  set table ""
  set moved 0
  set arcs 0
  set largest 0.0
  set largest_at ""
  foreach line $lines {
    if {[regexp {^(\s*)library\s*\(\s*\S+\s*\)\s*\{\s*$} $line -> indent]} {
      lappend out "${indent}library ($library) \{"
      continue
    }
    if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{} $line -> pin]} {
      set related ""
      set type ""
    } elseif {[regexp {^\s*related_pin\s*:\s*"?([^";]+)"?\s*;} $line -> related]} {
    } elseif {[regexp {^\s*timing_type\s*:\s*(\S+)\s*;} $line -> type]} {
      if {$type in {rising_edge falling_edge}} {
        if {![dict exists $clock_of_port $related]} {
          error "$model: $pin has a $type arc related to $related, which is no clock's port"
        }
        incr arcs
      } elseif {[get_property [get_ports $pin] direction] eq "output" &&
                $type ni {max_clock_tree_path min_clock_tree_path}} {
        error "$model: $pin has an output arc of type $type, which has no early value here"
      }
    } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)\s*\(} $line -> table]} {
    } elseif {$table in {cell_rise cell_fall} && $type in {rising_edge falling_edge} &&
              [regexp {^(\s*values\s*\(\s*")([^"]*)("\s*\)\s*;\s*)$} $line -> head numbers tail]} {
      set edge [expr {$table eq "cell_rise" ? "rise" : "fall"}]
      set clock [dict get $clock_of_port $related]
      set port [get_ports $pin]
      set latest [port_arrival $clock $port $edge max]
      set earliest [port_arrival $clock $port $edge min]
      if {$latest eq "" || $earliest eq ""} {
        error "$pin: no $edge path from [get_full_name $clock] [expr {$latest eq "" ? "late" : "early"}], though the model has its arc"
      }
      # both in the constraints' unit, ps, as the model
      set shift [expr {$earliest - $latest}]
      if {$shift > 0.05} {
        error "$pin: the earliest $edge arrival is [format %.1f $shift] ps after the latest"
      }
      if {$shift < $largest} {
        set largest $shift
        set largest_at "$pin $edge from [get_full_name $clock]"
      }
      set values [lmap value [split $numbers ,] {format %.5f [expr {[string trim $value] + $shift}]}]
      lappend out "$head[join $values ,]$tail"
      incr moved
      continue
    }
    lappend out $line
  }
  if {$arcs == 0 || $moved == 0} {
    error "$model: no clock-to-output table found ($arcs arcs, $moved tables)"
  }
  if {[llength $derates]} {
    lassign [moved_check_tables $model $out {hold_rising hold_falling} $hold_shifts] out hold_tables hold_largest hold_largest_at
  }
  set file [open $early w]
  puts -nonewline $file [join $out \n]
  close $file
  puts [format "early model %s: %d clock-to-output arcs, %d tables moved, the most by %.1f ps (%s)" \
    $early $arcs $moved $largest $largest_at]
  if {[llength $derates]} {
    puts [format "early model %s: %d hold tables moved for the derates %s, the most by %.1f ps (%s)" \
      $early $hold_tables $derates $hold_largest $hold_largest_at]
  }
}
