# setup and hold at both corners, and the clock arrival at the flops
proc report_stage {title} {
  puts "\n== $title"
  foreach corner {SS FF} {
    set scene [sta::find_scene $corner]
    puts [format "%s: setup worst %.1f ps, total %.1f ps; hold worst %.1f ps, total %.1f ps" $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }

  # midway between early and late, as the port budgets count it
  set arrivals {}
  dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
    dict for {corner seconds} $corners {
      dict lappend arrivals $corner [sta::time_sta_ui $seconds]
    }
  }
  dict for {corner values} $arrivals {
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "%s: clock arrival at %d flops %.1f to %.1f ps, mean %.1f ps" $corner [llength $values] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean]
  }
}
