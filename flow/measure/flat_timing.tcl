source [file join [file dirname [info script]] common.tcl]

read_flat_design

# CONSTRAINTS
# The top's file holds no crossing inside a partition, so the partition's
# crossing bounds are added for each instance.
read_constraints $::env(SDC_FILE)
source [file join [file dirname [info script]] channel_crossings.sdc]

# SLACK BY CLOCK
# Every path end is filed under its capture clock. Ends without one (the
# bounded retraining outputs) go under "unclocked". The worst end of each
# path group and every failing end count towards the worst slack.
set result [open_result]
puts $result "session $::env(MODE) $::env(CORNER) [clock_state]"
foreach check {setup hold} delay {max min} {
  set worst {}
  set worst_end {}
  set total {}
  set count {}
  set worst_ends [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  set failing_ends [find_timing_paths -path_delay $delay -group_path_count 10000000 -endpoint_path_count 1 \
    -slack_max 0]
  foreach end [concat $worst_ends $failing_ends] {
    set group [capture_clock $end]
    set slack [get_property $end slack]
    if {![dict exists $worst $group] || $slack < [dict get $worst $group]} {
      dict set worst $group $slack
      dict set worst_end $group [get_full_name [get_property $end endpoint]]
    }
  }
  foreach end $failing_ends {
    set group [capture_clock $end]
    dict set total $group [expr {[dict_value $total $group] + [get_property $end slack]}]
    dict set count $group [expr {[dict_value $count $group] + 1}]
  }

  foreach group [lsort [dict keys $worst]] {
    puts $result [format "slack %s %s %.2f %.2f %d %s" $group $check [dict get $worst $group] \
      [dict_value $total $group] [dict_value $count $group] [dict get $worst_end $group]]
  }
}

# SLACK BETWEEN RELATED CLOCKS
# The worst path from each clock of CROSSING_PAIRS to the other, since the
# slack by capture clock hides the crossings behind the paths inside a clock.
foreach pair [split $::env(CROSSING_PAIRS)] {
  lassign [split $pair :] from to
  foreach check {setup hold} delay {max min} {
    set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay \
      -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] == 0} {
      error "no timed path from $from to $to for $check"
    }
    set worst [lindex [lsort -real -index 0 [lmap end $ends {list [get_property $end slack] $end}]] 0]
    puts $result [format "crossing %s %s %s %.2f %s" $from $to $check [lindex $worst 0] \
      [get_full_name [get_property [lindex $worst 1] endpoint]]]
  }
}
close_result $result
