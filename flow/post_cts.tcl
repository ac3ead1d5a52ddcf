# PORT BUDGETS ON THE TREE
# The budgets count from the registers' mean clock arrival, which exists only
# now, so the constraints are read again before any repair.
set ::clock_tree_built 1
source $::env(LAYOUT_SDC)

# scan_en is left free here, so that the shift paths into SI get hold repair
# too. Sign-off holds it per mode.
unset_case_analysis [get_ports $::env(SCAN_ENABLE)]
set_propagated_clock [all_clocks]

# FORWARDED CLOCKS
# Each forwarded clock leaves from the root of its source's tree, ahead of the
# launch flops, which gives the transmit pins their window after the clock.
if {[info exists ::env(FORWARDED_CLOCKS)]} {
  foreach pair $::env(FORWARDED_CLOCKS) {
    lassign [split $pair :] source_pattern output_pattern
    foreach source [get_ports $source_pattern] output [get_ports $output_pattern] {
      set root [sta::sta_to_db_net [get_nets -of_objects $source]]
      set bterm [[ord::get_db_block] findBTerm [get_name $output]]
      set driver ""
      foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      }
      if {$driver eq ""} {
        utl::error FLW 930 "[get_name $output] has no driving buffer."
      }
      set input [$driver findITerm A]
      if {[$input getNet] ne $root} {
        $input disconnect
        $input connect $root
        puts "Forwarded clock [get_name $output] moved to the root net [$root getName]."
      }
    }
  }
}

# ALIGNED CLOCKS
# A clock that is timed synchronously against another one gets a chain of
# buffers ahead of its tree until its registers' mean arrival at the slow
# corner meets the other clock's.
proc mean_arrival {clock} {
  if {[catch {mean_clock_arrival $clock} value]} {
    set value [mean_clock_arrival $clock $::env(CORNER)]
  }
  return $value
}

if {[info exists ::env(ALIGNED_CLOCKS)]} {
  foreach pair $::env(ALIGNED_CLOCKS) {
    lassign [split $pair :] clock reference
    set port [get_ports $clock]
    estimate_parasitics -placement
    set gap [expr {[mean_arrival $reference] - [mean_arrival $clock]}]
    set count 0
    while {$gap > $::env(ALIGN_TOLERANCE) && $count < 40} {
      insert_buffer -buffer_cell $::env(ALIGN_BUFFER) -net [get_name [get_nets -of_objects $port]] \
        -buffer_name ${clock}_align -net_name ${clock}_align
      incr count
      estimate_parasitics -placement
      set gap [expr {[mean_arrival $reference] - [mean_arrival $clock]}]
    }
    puts [format "Clock %s: %d buffers ahead of its tree, %.1f ps from %s." $clock $count $gap $reference]
    if {$gap > $::env(ALIGN_TOLERANCE)} {
      utl::error FLW 931 "Clock $clock could not be brought to $reference."
    }
  }
}

# TREE BALANCE
if {[info exists ::env(TREE_BALANCE_TCL)]} {
  source $::env(TREE_BALANCE_TCL)
}

# CLOCK PLAN
# Register groups move to their planned arrivals on the built tree. The
# constraints are then read again, so that the port budgets take the register
# nearest the new mean as their reference.
if {[info exists ::env(CLOCK_PLAN_SRAM)] || [info exists ::env(CLOCK_PLAN_LATE_PORTS)]
    || [info exists ::env(CLOCK_PLAN_STATUS)]} {
  source [file join [file dirname [info script]] clock_plan.tcl]
  source $::env(LAYOUT_SDC)
  unset_case_analysis [get_ports $::env(SCAN_ENABLE)]
  set_propagated_clock [all_clocks]
}

# SCAN ORDER
# The chains were stitched by location before the tree existed. Each is now
# walked leaf net by leaf net, so that a shift path rarely crosses between
# leaves and the hold repair has little skew to pad.
source [file join [file dirname [info script]] scan_reorder.tcl]

# REPAIR
# Setup first, with the delay cells barred, then hold with them free, so that
# no delay cell serves as a plain buffer on a data or clock path.
estimate_parasitics -placement
if {[info exists ::env(HOLD_DELAY_CELLS)]} {
  repair_timing_helper -setup
  unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
  repair_timing_helper -hold
  set_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
} else {
  repair_timing_helper
}
detailed_placement
estimate_parasitics -placement

# REPORTS
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
