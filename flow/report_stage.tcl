source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(REPORT_STAGE)
load_design $stage.odb ${stage}_report.sdc
set_propagated_clock [all_clocks]
set spef $::env(RESULTS_DIR)/$stage.spef
if {[file exists $spef]} {
  read_spef $spef
} elseif {[string match 5_* $stage] || [string match 6_* $stage]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

set report [open $::env(REPORT_FILE) w]
puts $report "stage $stage, corner $::env(CORNER)"

# SLACK BY CLOCK
puts $report "clock           setup WNS   setup TNS  fails    hold WNS    hold TNS  fails"
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  set line [format "%-12s" $clock]
  foreach delay {max min} {
    set worst [find_timing_paths -path_group $clock -path_delay $delay -sort_by_slack -group_path_count 1]
    set failing [find_timing_paths -path_group $clock -path_delay $delay -sort_by_slack \
      -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
    set total 0.0
    foreach path $failing {
      set total [expr {$total + [get_property $path slack]}]
    }
    set wns [expr {[llength $worst] ? [format %.1f [get_property [lindex $worst 0] slack]] : "none"}]
    append line [format " %11s %11.1f %6d" $wns $total [llength $failing]]
  }
  puts $report $line
}
close $report

# WORST PATHS
foreach delay {max min} {
  report_checks -path_delay $delay -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew} \
    -digits 1 >> $::env(REPORT_FILE)
}
