source [file join [file dirname [info script]] common.tcl]

# LEVEL=dlc_top measures every partition instance in the flat top, and
# dlc_channel the partition alone.
set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "dlc_channel"}]
if {$level eq "dlc_top"} {
  read_flat_design
  read_constraints $::env(SDC_FILE) propagated
  source [file join [file dirname [info script]] channel_crossings.sdc]
  set channels {}
  foreach channel {0 1 2 3} {
    lappend channels u_channel$channel phy${channel}_ u_channel$channel/
  }
} else {
  read_channel_design
  read_constraints $::env(SDC_FILE) propagated
  set channels {dlc_channel phy_ {}}
}

set result [open_result]
puts $result "session $::env(CORNER) [clock_state propagated]"

foreach {channel port_prefix cell_prefix} $channels {
  # BYTE GROUPS
  # PHY pin p carries bits [16p +: 16] of the word, and pins 0 to 8 form byte
  # group 0, pins 9 to 17 byte group 1.
  set pins_per_group 9
  set bits_per_pin 16
  foreach bus {tx_data rx_data} {
    set ports [get_ports $port_prefix$bus*]
    if {![llength $ports]} {
      error "$channel has no port $port_prefix$bus"
    }
    foreach port $ports {
      regexp {\[(\d+)\]$} [get_name $port] -> bit
      set group [expr {$bit / ($pins_per_group * $bits_per_pin)}]

      # Launch flops are the startpoints of the paths to a transmit pin, and
      # capture flops the endpoints of the paths from a receive pin.
      if {$bus eq "tx_data"} {
        set kind launch
        set ends [find_timing_paths -to $port -path_delay max -group_path_count 1000 -endpoint_path_count 1000 \
          -unique_paths_to_endpoint]
        set side startpoint
      } else {
        set kind capture
        set ends [find_timing_paths -from $port -path_delay max -group_path_count 1000 -endpoint_path_count 1]
        set side endpoint
      }
      if {![llength $ends]} {
        error "[get_name $port] reaches no register"
      }

      foreach end $ends {
        set register [get_property [get_property $end $side] instance]
        if {$register eq ""} {
          error "a path of [get_name $port] has a port at its other end"
        }
        set clock_pin [register_clock_pin $register]
        puts $result [format "%s %s %d %s %s %s %.2f %.2f" $kind $channel $group [get_name $port] \
          [get_full_name $register] [pin_clock $clock_pin] {*}[clock_arrival $clock_pin]]
      }
    }
  }

  # GRAY POINTER BUSES
  # Each dlc_sync holds its first stage as meta, one register a bit. The
  # arrival at its data pin is the launch clock's arrival plus the data path.
  foreach register [get_cells $cell_prefix*.meta*] {
    set name [string range [get_full_name $register] [string length $cell_prefix] end]
    if {![regexp {^(.*)\.meta(\[(\d+)\])?} $name -> sync - bit]} {
      error "$name is not a synchronizer stage"
    }
    set data [get_pins -of_objects $register -filter "direction == input && name == D"]
    if {[llength $data] != 1} {
      error "$name has no data pin D"
    }
    set late [get_property $data arrival_max]
    set early [get_property $data arrival_min]
    if {$late eq "" || $early eq ""} {
      error "$name has no arrival at its data pin"
    }
    puts $result [format "first_stage %s %s %s %.2f %.2f" $channel $sync [expr {$bit eq "" ? 0 : $bit}] $late $early]
  }
}
close_result $result
