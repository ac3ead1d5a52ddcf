# DESIGN
# One corner a session, as at sign-off: the kit's cells of that corner, the
# SRAM's typical view and the partition's view of the corner.
foreach library $::env(LIB_FILES) {
  read_liberty $library
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_spef $::env(SPEF)

# CONSTRAINTS
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_sdc $::env(SDC)

# WORST SLACK
# Setup on the late paths and hold on the early ones, in ps: over all ends,
# from the input ports and to the output ports.
set result [open $::env(RESULT_FILE).part w]
puts $result "session $::env(MODE) $::env(CORNER)"
foreach {check delay} {setup max hold min} {
  foreach {prefix selection} [list "" {} input_ [list -from [all_inputs]] output_ [list -to [all_outputs]]] {
    set ends [find_timing_paths -path_delay $delay {*}$selection -group_path_count 1 -endpoint_path_count 1 \
      -sort_by_slack]
    if {![llength $ends]} {
      error "no timed path for $prefix$check"
    }
    set worst [lindex $ends 0]
    puts $result [format "slack %s %.3f %s %s" $prefix$check [get_property $worst slack] \
      [get_full_name [get_property $worst endpoint]] [get_full_name [get_property $worst startpoint]]]
  }
}
puts $result end
close $result
file rename -force $::env(RESULT_FILE).part $::env(RESULT_FILE)
