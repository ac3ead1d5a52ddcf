source [file join [file dirname [info script]] common.tcl]

# The top is timed flat with its four partitions, the partition alone from
# its own clock pins.
set level $::env(LEVEL)
if {$level eq "dlc_top"} {
  read_flat_design
  set clocks {clk_mc rclk_0 rclk_1 rclk_2 rclk_3}
} else {
  read_channel_design
  set clocks {clk_mc rclk}
}
read_constraints $::env(SDC_FILE) propagated

set result [open_result]
puts $result "session $level $::env(CORNER) [clock_state propagated]"

# SINKS
# A sink is a register's clock pin or an SRAM's clock pin. Clock gates pass
# the clock on and are no sinks.
set memory_clock_pins {}
set memories [get_cells -hier -filter "is_memory == 1"]
if {[llength $memories]} {
  set memory_clock_pins [get_pins -of_objects $memories -filter "is_register_clock == 1"]
}
foreach clock $clocks {
  set sinks [concat [all_registers -clock $clock -clock_pins] $memory_clock_pins]
  set count 0
  foreach pin $sinks {
    if {$clock ni [lmap found [get_property $pin clocks] {get_name $found}]} {
      continue
    }
    set name [get_full_name $pin]
    set part [expr {[regexp {^(u_channel\d+)/} $name -> instance] ? $instance : $level}]
    puts $result [format "sink %s %s %s %.2f %.2f" $clock $part $name {*}[clock_arrival $pin]]
    incr count
  }
  if {!$count} {
    error "$clock reaches no sink"
  }
}

# PARTITION CLOCK PINS
if {$level eq "dlc_top"} {
  foreach channel {0 1 2 3} {
    set pin [get_pins u_channel$channel/clk_mc]
    puts $result [format "partition_pin clk_mc u_channel%d %.2f %.2f" $channel {*}[clock_arrival $pin]]
  }
}
close_result $result
