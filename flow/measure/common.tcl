# LIBRARIES
# The first file sets the units, so the cell libraries come before the SRAM
# and the partition's views.
proc read_libraries {} {
  foreach library $::env(LIB_FILES) {
    read_liberty $library
  }
}

# A cell that no Liberty defines would be linked as an empty box and drop
# out of timing unseen, so such a netlist is refused.
proc link_or_fail {top} {
  if {![link_design -no_black_boxes $top]} {
    error "$top links a cell that no Liberty file defines"
  }
}

# DESIGNS
# Flat, the partition's netlist defines dlc_channel for the four instances of
# the top, and each instance takes its own copy of the partition's
# parasitics.
proc read_flat_design {} {
  read_libraries
  read_verilog $::env(CHANNEL_NETLIST)
  read_verilog $::env(TOP_NETLIST)
  link_or_fail dlc_top
  foreach channel {0 1 2 3} {
    read_spef -path u_channel$channel $::env(CHANNEL_SPEF)
  }
  read_spef $::env(TOP_SPEF)
  check_annotation
}

proc read_channel_design {} {
  read_libraries
  read_verilog $::env(CHANNEL_NETLIST)
  link_or_fail dlc_channel
  read_spef $::env(CHANNEL_SPEF)
  check_annotation
}

# A SPEF that does not match the netlist, or the wrong instance path, leaves
# nets without parasitics and timing goes on without a word. Only nets without
# loads (unused carry outputs and inputs) and the constant nets of tie cells,
# which the estimates leave out, may go without.
proc check_annotation {} {
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers} $text -> count]} {
    error "the parasitic annotation report cannot be read"
  }
  set loaded {}
  foreach line [lrange [split $text "\n"] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    set driver [get_pins -quiet $name]
    if {$driver ne ""} {
      if {[string match TIE* [get_property [get_property $driver instance] ref_name]]} {
        continue
      }
    } else {
      set driver [get_ports -quiet $name]
    }
    if {$driver eq ""} {
      error "unannotated driver $name is not in the design"
    }
    set net [get_nets -quiet -of_objects $driver]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
      lappend loaded $name
    }
  }
  if {[llength $loaded]} {
    error "[llength $loaded] driven nets have no parasitics, such as [lindex $loaded 0]"
  }
}

# CONSTRAINTS
# Slack is taken with propagated clocks once the trees exist, and with ideal
# clocks before. The sign-off helper measures the mean clock arrival only once
# it is told that the trees exist, so the flag is set before the SDC is read.
# Clock measurements always propagate, and need no port budgets, so they
# leave the helper at its plain clock reference.
proc clock_state {{clocks trees}} {
  if {$clocks eq "propagated"} {
    return propagated
  }
  expr {$::env(TREES) ? "propagated" : "ideal"}
}

proc read_constraints {sdc {clocks trees}} {
  if {$clocks eq "trees" && $::env(TREES)} {
    set ::clock_tree_built 1
  }
  read_sdc $sdc
  if {[clock_state $clocks] eq "propagated"} {
    set_propagated_clock [all_clocks]
  }
}

# RESULTS
# A result is written under a temporary name and closed by an end line, so a
# session that stops half way leaves no file that reads as complete.
proc open_result {} {
  open $::env(RESULT_FILE).part w
}

proc close_result {stream} {
  puts $stream end
  close $stream
  file rename -force $::env(RESULT_FILE).part $::env(RESULT_FILE)
}

proc dict_value {dictionary key} {
  expr {[dict exists $dictionary $key] ? [dict get $dictionary $key] : 0}
}

proc capture_clock {end} {
  set clock [get_property $end endpoint_clock]
  expr {$clock eq "" ? "unclocked" : [get_name $clock]}
}

# REGISTERS
proc register_clock_pin {register} {
  set pins [get_pins -of_objects $register -filter "is_register_clock == 1"]
  if {[llength $pins] != 1} {
    error "[get_full_name $register] has [llength $pins] register clock pins"
  }
  return $pins
}

proc pin_clock {pin} {
  set names [lsort [lmap clock [get_property $pin clocks] {get_name $clock}]]
  expr {[llength $names] ? [join $names ,] : "none"}
}

# Arrival of the rising clock edge at a register's clock pin, late and early.
proc clock_arrival {pin} {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$late eq "" || $early eq ""} {
    error "no clock arrives at [get_full_name $pin]"
  }
  list $late $early
}
