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
# Setup on the late paths and hold on the early ones, in ps: over the ends
# whose worst path runs between registers, from the input ports and to the
# output ports. A port path's wire and reference pin move it by more than a
# path inside the block, so it is left to the port figures.
proc inside {path} {
  expr {[string first / [get_full_name [get_property $path startpoint]]] >= 0
    && [string first / [get_full_name [get_property $path endpoint]]] >= 0}
}

set result [open $::env(RESULT_FILE).part w]
puts $result "session $::env(MODE) $::env(CORNER)"
foreach {check delay} {setup max hold min} {
  foreach {prefix selection} [list "" {} input_ [list -from [all_inputs]] output_ [list -to [all_outputs]]] {
    set count [expr {$prefix eq "" ? 100000 : 1}]
    set ends [find_timing_paths -path_delay $delay {*}$selection -group_path_count $count -endpoint_path_count 1 \
      -sort_by_slack]
    if {$prefix eq ""} {
      set inner {}
      foreach path $ends {
        if {[inside $path]} {
          lappend inner $path
          break
        }
      }
      set ends $inner
    }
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
