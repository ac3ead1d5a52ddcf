set block [ord::get_db_block]
set plan_fast BC
set plan_slow WC
set ::plan_report [open $::env(REPORTS_DIR)/clock_plan.rpt w]

# ARRIVALS
# Offsets are midway between early and late arrival, as the port budgets
# count them.
proc plan_mid {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    utl::error FLW 970 "Clock plan: no rising clock arrival at [get_full_name $pin] ($corner)."
  }
  return [expr {($early + $late) / 2.0}]
}

proc plan_mean {pins corner} {
  if {![llength $pins]} {
    utl::error FLW 971 "Clock plan: a mean over no pins."
  }
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [plan_mid $pin $corner]}]
  }
  return [expr {$total / [llength $pins]}]
}

proc plan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The clock pins of the registers of a clock that launch into the given pins
proc plan_launch {clock pins} {
  set clocked {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    dict set clocked [get_full_name [$pin instance]] $pin
  }
  set found {}
  foreach start [get_fanin -to $pins -startpoints_only -flat] {
    set name [get_full_name [$start instance]]
    if {[dict exists $clocked $name]} {
      dict set found $name [dict get $clocked $name]
    }
  }
  return [dict values $found]
}

proc plan_refresh {} {
  estimate_parasitics -placement
}

proc plan_line {text} {
  puts $::plan_report $text
  puts "Clock plan: $text"
}

# SRAM CLOCKS
# Each SRAM's clock gate is hung one clock buffer higher on the tree, so that
# the SRAM is clocked ahead of the registers that launch into it and their
# data meet its 50 ps of hold. A move that leaves the lead outside its window
# or an SRAM input short of setup at the slow corner is taken back.
if {[info exists ::env(CLOCK_PLAN_SRAM)]} {
  lassign $::env(CLOCK_PLAN_SRAM_LEAD) lead_min lead_max
  set srams [get_cells -quiet -hier -filter "ref_name == $::env(CLOCK_PLAN_SRAM)"]
  if {![llength $srams]} {
    utl::error FLW 972 "Clock plan: no instance of $::env(CLOCK_PLAN_SRAM)."
  }
  plan_refresh
  foreach sram $srams {
    set name [get_full_name $sram]
    set clock_pin [get_pins $name/clk]
    set inputs [get_pins -of_objects $sram -filter "direction == input && !is_clock"]
    set launch [plan_launch clk_mc $inputs]
    set gate [[plan_driver [[[$block findInst $name] findITerm clk] getNet]] getInst]
    while {[string match BUF* [[$gate getMaster] getName]]} {
      set gate [[plan_driver [[$gate findITerm A] getNet]] getInst]
    }
    if {[$gate findITerm GCLK] eq "NULL"} {
      utl::error FLW 973 "Clock plan: $name is not clocked through a clock gate."
    }
    set gate_clock [$gate findITerm CLK]
    set leaf [$gate_clock getNet]
    set leaf_driver [plan_driver $leaf]
    if {$leaf_driver eq "" || ![string match BUF* [[[$leaf_driver getInst] getMaster] getName]]} {
      utl::error FLW 974 "Clock plan: the clock gate of $name hangs on no clock buffer."
    }
    set before [expr {[plan_mean $launch $plan_fast] - [plan_mid $clock_pin $plan_fast]}]

    $gate_clock disconnect
    $gate_clock connect [[[$leaf_driver getInst] findITerm A] getNet]
    plan_refresh
    set after [expr {[plan_mean $launch $plan_fast] - [plan_mid $clock_pin $plan_fast]}]
    set paths [find_timing_paths -path_delay max -to $inputs -group_path_count 1 -sort_by_slack]
    set input_slack [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
    set kept [expr {$after <= $lead_max && $input_slack ne "none" && $input_slack >= 0}]
    if {!$kept} {
      $gate_clock disconnect
      $gate_clock connect $leaf
      plan_refresh
      set after $before
    }
    plan_line [format "sram %s lead %.1f -> %.1f ps at %s, input setup %s ps at %s, %s" $name $before $after \
      $plan_fast $input_slack $plan_slow [expr {$kept ? "moved" : "kept"}]]
    if {$after < $lead_min} {
      utl::warn FLW 975 "Clock plan: $name leads its launch registers by [format %.1f $after] ps, under $lead_min."
    }
  }
}

# LATE OUTPUT REGISTERS
# The registers that launch the named output ports, and take no data from the
# named input ports, hang on a buffer of their own behind their leaf, so that
# the outputs hold longer after the edge. A leaf whose registers then fall outside the
# window is put back.
if {[info exists ::env(CLOCK_PLAN_LATE_PORTS)]} {
  lassign $::env(CLOCK_PLAN_LATE_WINDOW) window_min window_max slow_limit
  set ports [get_ports -quiet $::env(CLOCK_PLAN_LATE_PORTS)]
  if {![llength $ports]} {
    utl::error FLW 981 "Clock plan: no port matches $::env(CLOCK_PLAN_LATE_PORTS)."
  }
  set captures {}
  foreach end [get_fanout -from [get_ports $::env(CLOCK_PLAN_LATE_AVOID)] -endpoints_only -flat] {
    dict set captures [get_full_name [$end instance]] 1
  }
  set group {}
  foreach pin [plan_launch clk_mc $ports] {
    if {![dict exists $captures [get_full_name [$pin instance]]]} {
      lappend group $pin
    }
  }
  if {![llength $group]} {
    utl::error FLW 982 "Clock plan: every register that launches $::env(CLOCK_PLAN_LATE_PORTS) takes data from $::env(CLOCK_PLAN_LATE_AVOID)."
  }
  set leaves {}
  foreach pin $group {
    set iterm [[$block findInst [get_full_name [$pin instance]]] findITerm [get_name [$pin liberty_port]]]
    dict lappend leaves [[$iterm getNet] getName] [list $iterm $pin]
  }
  set master [[ord::get_db] findMaster $::env(CLOCK_PLAN_LATE_BUFFER)]
  if {$master eq "NULL"} {
    utl::error FLW 983 "Clock plan: no cell $::env(CLOCK_PLAN_LATE_BUFFER)."
  }
  set moves {}
  set index 0
  dict for {leaf members} $leaves {
    set delay [odb::dbInst_create $block $master clk_plan_late_$index]
    set delay_net [odb::dbNet_create $block clk_plan_late_net_$index]
    $delay_net setSigType CLOCK
    set x 0
    set y 0
    foreach member $members {
      set iterm [lindex $member 0]
      lassign [[$iterm getInst] getLocation] px py
      incr x $px
      incr y $py
      $iterm disconnect
      $iterm connect $delay_net
    }
    $delay setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
    $delay setPlacementStatus PLACED
    [$delay findITerm A] connect [$block findNet $leaf]
    [$delay findITerm Y] connect $delay_net
    lappend moves [list $delay $leaf $members]
    incr index
  }
  plan_refresh
  set mean_fast [mean_clock_arrival clk_mc $plan_fast]
  set mean_slow [mean_clock_arrival clk_mc $plan_slow]
  set kept 0
  set offsets {}
  foreach move $moves {
    lassign $move delay leaf members
    set pins [lmap member $members {lindex $member 1}]
    set fast [expr {[plan_mean $pins $plan_fast] - $mean_fast}]
    set slow_worst 0.0
    foreach pin $pins {
      set slow_worst [expr {max($slow_worst, abs([plan_mid $pin $plan_slow] - $mean_slow))}]
    }
    if {$fast < $window_min || $fast > $window_max || $slow_worst > $slow_limit} {
      foreach member $members {
        set iterm [lindex $member 0]
        $iterm disconnect
        $iterm connect [$block findNet $leaf]
      }
      set delay_net [[$delay findITerm Y] getNet]
      odb::dbInst_destroy $delay
      odb::dbNet_destroy $delay_net
    } else {
      incr kept
      lappend offsets $fast
    }
  }
  plan_refresh
  plan_line [format "late %d registers on %d leaves, %d leaves moved, at %s %s" [llength $group] [dict size $leaves] \
    $kept $plan_fast [expr {$kept ? [format "%.1f to %.1f ps" [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]] : "none"}]]
}

# STATUS REGISTERS
# The clk_cfg registers that take clk_mc data hang, leaf by leaf, on new
# buffers that tap the clock's alignment chain, which runs ahead of its tree,
# and the tap is walked up the chain until they lead their launch registers
# by the planned window.
if {[info exists ::env(CLOCK_PLAN_STATUS)]} {
  lassign $::env(CLOCK_PLAN_STATUS) capture_clock launch_clock lead_min lead_max
  set launch_regs {}
  foreach pin [all_registers -rise_clock $launch_clock -edge_triggered -clock_pins] {
    dict set launch_regs [get_full_name [$pin instance]] 1
  }
  set status {}
  set launch {}
  foreach pin [all_registers -rise_clock $capture_clock -edge_triggered -clock_pins] {
    set data [get_pins -of_objects [$pin instance] -filter "direction == input && !is_clock"]
    set sources [plan_launch $launch_clock $data]
    if {[llength $sources]} {
      lappend status $pin
      lappend launch {*}$sources
    }
  }
  if {![llength $status]} {
    utl::error FLW 976 "Clock plan: no $capture_clock register takes $launch_clock data."
  }
  set launch [lsort -unique $launch]

  # The alignment chain, port side first
  set chain {}
  set net [[$block findBTerm $capture_clock] getNet]
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1 || ![string match *_align* [[[lindex $loads 0] getInst] getName]]} break
    lappend chain $net
    set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  lappend chain $net
  if {[llength $chain] < 3} {
    utl::error FLW 977 "Clock plan: $capture_clock has no alignment chain to tap."
  }

  # One new buffer on each leaf, for the status registers on it
  set taps {}
  set leaves {}
  foreach pin $status {
    set iterm [[$block findInst [get_full_name [$pin instance]]] findITerm [get_name [$pin liberty_port]]]
    dict lappend leaves [[$iterm getNet] getName] $iterm
  }
  set index 0
  dict for {leaf iterms} $leaves {
    set driver [plan_driver [$block findNet $leaf]]
    set master [[$driver getInst] getMaster]
    set tap [odb::dbInst_create $block $master clk_plan_status_$index]
    set tap_net [odb::dbNet_create $block clk_plan_status_net_$index]
    $tap_net setSigType CLOCK
    set x 0
    set y 0
    foreach iterm $iterms {
      lassign [[$iterm getInst] getLocation] px py
      incr x $px
      incr y $py
      $iterm disconnect
      $iterm connect $tap_net
    }
    $tap setLocation [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
    $tap setPlacementStatus PLACED
    [$tap findITerm Y] connect $tap_net
    lappend taps $tap
    incr index
  }

  # The taps share one strong driver among them, which walks the chain in
  # their place. On the chain's own buffer the taps' net missed the clock
  # slew limit (0.44 ns against 0.32 at SS on layout L18, six buffers up).
  set x 0
  set y 0
  foreach tap $taps {
    lassign [$tap getLocation] px py
    incr x $px
    incr y $py
  }
  set tap_driver [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CLOCK_PLAN_STATUS_DRIVER)] \
    clk_plan_status_driver]
  set tap_driver_net [odb::dbNet_create $block clk_plan_status_driver_net]
  $tap_driver_net setSigType CLOCK
  $tap_driver setLocation [expr {$x / [llength $taps]}] [expr {$y / [llength $taps]}]
  $tap_driver setPlacementStatus PLACED
  [$tap_driver findITerm Y] connect $tap_driver_net
  foreach tap $taps {
    [$tap findITerm A] connect $tap_driver_net
  }
  set taps [list $tap_driver]

  proc plan_tap {taps net} {
    foreach tap $taps {
      set input [$tap findITerm A]
      if {[$input getNet] ne "NULL"} {
        $input disconnect
      }
      $input connect $net
    }
    plan_refresh
  }

  set level [expr {[llength $chain] - 1}]
  plan_tap $taps [lindex $chain $level]
  set lead [expr {[plan_mean $launch $plan_fast] - [plan_mean $status $plan_fast]}]
  set first $lead
  while {$lead < $lead_min && $level > 0} {
    incr level -1
    plan_tap $taps [lindex $chain $level]
    set lead [expr {[plan_mean $launch $plan_fast] - [plan_mean $status $plan_fast]}]
  }
  if {$lead > $lead_max && $level < [llength $chain] - 1} {
    incr level
    plan_tap $taps [lindex $chain $level]
    set lead [expr {[plan_mean $launch $plan_fast] - [plan_mean $status $plan_fast]}]
  }
  # Where the chain's end already leads by more than the window, the taps
  # hang behind one to four buffers of the leaves' kind, placed among them.
  set delays {}
  if {$level == [llength $chain] - 1} {
    set x 0
    set y 0
    foreach tap $taps {
      lassign [$tap getLocation] px py
      incr x $px
      incr y $py
    }
    set x [expr {$x / [llength $taps]}]
    set y [expr {$y / [llength $taps]}]
    while {$lead > $lead_max && [llength $delays] < 4} {
      set index [llength $delays]
      if {$index} {
        set feed [[[lindex $delays end] findITerm Y] getNet]
      } else {
        set feed [lindex $chain $level]
      }
      set delay [odb::dbInst_create $block $master clk_plan_status_delay_$index]
      set delay_net [odb::dbNet_create $block clk_plan_status_delay_net_$index]
      $delay_net setSigType CLOCK
      $delay setLocation $x $y
      $delay setPlacementStatus PLACED
      [$delay findITerm A] connect $feed
      [$delay findITerm Y] connect $delay_net
      lappend delays $delay
      plan_tap $taps $delay_net
      set lead [expr {[plan_mean $launch $plan_fast] - [plan_mean $status $plan_fast]}]
    }
  }
  plan_line [format "status %d %s registers on %d leaves, %d launch registers, lead %.1f ps at the chain's end, %.1f ps %d buffers up the chain and %d behind its end, at %s" \
    [llength $status] $capture_clock [dict size $leaves] [llength $launch] $first $lead \
    [expr {[llength $chain] - 1 - $level}] [llength $delays] $plan_fast]
  if {$lead < $lead_min || $lead > $lead_max} {
    utl::error FLW 978 "Clock plan: the status registers lead by [format %.1f $lead] ps, outside $lead_min to $lead_max."
  }
}

close $::plan_report
