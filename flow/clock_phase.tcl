# DESIGN
# As in the hand-off sessions, one corner a session, here with the parasitics
# that the sign-off run extracted for that corner.
foreach library $::env(LIB_FILES) {
  read_liberty $library
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_spef $::env(SPEF)

set_operating_conditions -analysis_type on_chip_variation
read_sdc $::env(SDC)

# CROSSINGS
# Worst setup and hold of the paths from each clock into the other, in ps.
set result [open $::env(RESULT_FILE).part w]
puts $result "session $::env(CORNER)"
foreach {check delay} {setup max hold min} {
  foreach {launch capture} {clk_mc clk_cfg clk_cfg clk_mc} {
    set paths [find_timing_paths -path_delay $delay -from [get_clocks $launch] -to [get_clocks $capture] \
      -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
      error "no $check path from $launch to $capture"
    }
    set worst [lindex $paths 0]
    puts $result [format "slack %s %s %s %.3f %s %s" $check $launch $capture [get_property $worst slack] \
      [get_full_name [get_property $worst endpoint]] [get_full_name [get_property $worst startpoint]]]
  }
}
puts $result end
close $result
file rename -force $::env(RESULT_FILE).part $::env(RESULT_FILE)
