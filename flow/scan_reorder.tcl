set block [ord::get_db_block]

proc passes_through {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc is_scan_flop {inst} {
  return [expr {[$inst findITerm SI] ne "NULL" && [$inst findITerm QN] ne "NULL"}]
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    utl::error FLW 940 "Scan reorder: port $name is missing or unconnected."
  }
  return [$bterm getNet]
}

# Scan flops whose SI hangs on a net, and scan output ports, reached through
# buffers and inverters.
proc scan_loads {net} {
  set found {}
  set stack [list $net]
  set seen [dict create]
  while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match "$::env(SCAN_OUT)\\\[*" [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[passes_through $inst] && $pin eq "A"} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend stack $output
        }
      } elseif {$pin eq "SI" && [is_scan_flop $inst]} {
        lappend found [list flop $inst]
      }
    }
  }
  return $found
}

# The flops of one chain in order, from its scan input port to its scan
# output port.
proc trace_chain {block bit} {
  set net [port_net $block "$::env(SCAN_IN)\[$bit\]"]
  set end "$::env(SCAN_OUT)\[$bit\]"
  set chain {}
  set seen [dict create]
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      set after [expr {[llength $chain] ? [[lindex $chain end] getName] : "$::env(SCAN_IN)\[$bit\]"}]
      utl::error FLW 941 "Scan reorder: chain $bit reaches [llength $loads] scan inputs after $after."
    }
    lassign [lindex $loads 0] kind target
    if {$kind eq "port"} {
      if {$target ne $end} {
        utl::error FLW 942 "Scan reorder: chain $bit ends at $target."
      }
      return $chain
    }
    if {[dict exists $seen [$target getName]]} {
      utl::error FLW 943 "Scan reorder: chain $bit loops at [$target getName]."
    }
    dict set seen [$target getName] 1
    lappend chain $target
    set net [[$target findITerm QN] getNet]
    if {$net eq "NULL"} {
      utl::error FLW 944 "Scan reorder: [$target getName] on chain $bit has no QN net."
    }
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc leaf {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 945 "Scan reorder: [$inst getName] has no clock net."
  }
  return [$net getName]
}

# Nearest neighbour from a point through a set of flops.
proc nearest_walk {insts x y} {
  set left [lmap inst $insts {list {*}[centre $inst] $inst}]
  set order {}
  while {[llength $left]} {
    set best 0
    set best_distance -1
    set index 0
    foreach item $left {
      lassign $item px py
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $left $best] x y inst
    lappend order $inst
    set left [lreplace $left $best $best]
  }
  return $order
}

# CLOCK ARRIVAL
# Each register's clock arrival at one corner, midway between early and late,
# keyed by instance. The timer's Tcl gives no arrival at a pin for a named
# corner, so its report is read.
proc clock_arrivals {clock corner} {
  set found [dict create]
  foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
    if {[catch {with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}} message]} {
      utl::error FLW 954 "Scan reorder: no clock arrival at corner $corner ($message)."
    }
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      dict set found [[sta::sta_to_db_inst [$pin instance]] getName] [expr {($early + $late) / 2.0}]
    }
  }
  return $found
}

proc leaf_arrivals {groups arrivals} {
  set found [dict create]
  dict for {name members} $groups {
    set sum 0.0
    foreach inst $members {
      set sum [expr {$sum + [dict get $arrivals [$inst getName]]}]
    }
    dict set found $name [expr {$sum / [llength $members]}]
  }
  return $found
}

proc distance_to {inst x y} {
  lassign [centre $inst] px py
  return [expr {abs($px - $x) + abs($py - $y)}]
}

# ORDER
# A chain keeps its flops and its ends. Its flops are grouped by the clock net
# at their CLK pin, and the groups are walked from the latest clock arrival to
# the earliest, so that a shift path crosses leaf nets only between groups and
# then towards an earlier leaf, which needs no hold delay. A strict sort sends
# the chain back and forth across its strip, so the leaves are taken in bands
# of SCAN_ORDER_BAND ps, and inside a band the nearest group comes next. A step
# to a later leaf stays under one band.
proc reorder {chain arrivals} {
  set first [lindex $chain 0]
  set last [lindex $chain end]
  set groups [dict create]
  foreach inst [lrange $chain 1 end-1] {
    dict lappend groups [leaf $inst] $inst
  }
  if {![dict size $groups]} {
    return $chain
  }
  set leaf_arrival [leaf_arrivals $groups $arrivals]
  set latest [tcl::mathfunc::max {*}[dict values $leaf_arrival]]
  set bands [dict create]
  dict for {name arrival} $leaf_arrival {
    dict lappend bands [expr {int(($latest - $arrival) / $::env(SCAN_ORDER_BAND))}] $name
  }

  set order [list $first]
  foreach band [lsort -integer [dict keys $bands]] {
    set left [dict get $bands $band]
    while {[llength $left]} {
      lassign [centre [lindex $order end]] x y
      set best 0
      set best_distance -1
      set index 0
      foreach name $left {
        foreach inst [dict get $groups $name] {
          set distance [distance_to $inst $x $y]
          if {$best_distance < 0 || $distance < $best_distance} {
            set best $index
            set best_distance $distance
          }
        }
        incr index
      }
      lappend order {*}[nearest_walk [dict get $groups [lindex $left $best]] $x $y]
      set left [lreplace $left $best $best]
    }
  }
  if {$last ne $first} {
    lappend order $last
  }
  return $order
}

proc crossings {chain} {
  set count 0
  for {set index 1} {$index < [llength $chain]} {incr index} {
    if {[leaf [lindex $chain $index]] ne [leaf [lindex $chain [expr {$index - 1}]]]} {
      incr count
    }
  }
  return $count
}

# Crossings whose capture leaf is clocked later than the launch leaf
proc later_crossings {chain arrivals} {
  set count 0
  for {set index 1} {$index < [llength $chain]} {incr index} {
    set launch [lindex $chain [expr {$index - 1}]]
    set capture [lindex $chain $index]
    if {[leaf $capture] ne [leaf $launch] &&
        [dict get $arrivals [$capture getName]] > [dict get $arrivals [$launch getName]]} {
      incr count
    }
  }
  return $count
}

# Manhattan hops between neighbours, in microns
proc hop_length {chain} {
  set length 0
  lassign [centre [lindex $chain 0]] x y
  foreach inst [lrange $chain 1 end] {
    set length [expr {$length + [distance_to $inst $x $y]}]
    lassign [centre $inst] x y
  }
  return [ord::dbu_to_microns $length]
}

# CONNECT
# A buffer or inverter left without loads once its SI is taken away goes too.
proc drop_unloaded {net} {
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        return
      }
      set driver [$iterm getInst]
    }
    if {$driver eq "" || ![passes_through $driver]} {
      return
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

proc relink {inst previous} {
  set si [$inst findITerm SI]
  set net [$si getNet]
  $si disconnect
  drop_unloaded $net
  $si connect [[$previous findITerm QN] getNet]
}

# DOMAINS
set domain [dict create]
foreach clock [lsort -unique $::env(SCAN_CHAINS)] {
  foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered -cells] {
    dict set domain [[sta::sta_to_db_inst $cell] getName] $clock
  }
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    incr scan_flops
  }
}

set chains {}
set bit $::env(SCAN_FIRST_BIT)
set on_chain 0
foreach clock $::env(SCAN_CHAINS) {
  set chain [trace_chain $block $bit]
  if {[llength $chain] < 2} {
    utl::error FLW 946 "Scan reorder: chain $bit holds [llength $chain] flops."
  }
  foreach inst $chain {
    if {![dict exists $domain [$inst getName]] || [dict get $domain [$inst getName]] ne $clock} {
      utl::error FLW 947 "Scan reorder: [$inst getName] on chain $bit is not a register of $clock."
    }
  }
  incr on_chain [llength $chain]
  lappend chains [list $bit $clock $chain]
  incr bit
}
if {$on_chain != $scan_flops} {
  utl::error FLW 948 "Scan reorder: $on_chain flops on chains, $scan_flops scan flops."
}

# ARRIVALS
estimate_parasitics -placement
set arrivals [dict create]
foreach clock [lsort -unique $::env(SCAN_CHAINS)] {
  dict set arrivals $clock [clock_arrivals $clock $::env(SCAN_ORDER_CORNER)]
}

set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
set moved 0
set totals [dict create crossings_before 0 crossings_after 0 later_before 0 later_after 0 wire_before 0 wire_after 0]
foreach item $chains {
  lassign $item bit clock chain
  foreach inst $chain {
    if {![dict exists $arrivals $clock [$inst getName]]} {
      utl::error FLW 955 "Scan reorder: [$inst getName] on chain $bit has no rising clock arrival at $::env(SCAN_ORDER_CORNER)."
    }
  }
  set order [reorder $chain [dict get $arrivals $clock]]
  if {[llength $order] != [llength $chain] || [llength [lsort -unique $order]] != [llength $chain]} {
    utl::error FLW 949 "Scan reorder: chain $bit lost flops in the new order."
  }
  set old_previous [dict create]
  for {set index 1} {$index < [llength $chain]} {incr index} {
    dict set old_previous [lindex $chain $index] [lindex $chain [expr {$index - 1}]]
  }
  for {set index 1} {$index < [llength $order]} {incr index} {
    set inst [lindex $order $index]
    set previous [lindex $order [expr {$index - 1}]]
    if {[dict get $old_previous $inst] ne $previous} {
      relink $inst $previous
      incr moved
    }
  }

  set traced [trace_chain $block $bit]
  if {$traced ne $order} {
    utl::error FLW 950 "Scan reorder: chain $bit does not trace in its new order."
  }
  set times [dict get $arrivals $clock]
  set figures [list crossings_before [crossings $chain] crossings_after [crossings $order] \
    later_before [later_crossings $chain $times] later_after [later_crossings $order $times] \
    wire_before [hop_length $chain] wire_after [hop_length $order]]
  dict for {key value} $figures {
    dict set totals $key [expr {[dict get $totals $key] + $value}]
  }
  dict with figures {
    puts $report [format "chain %d clock %s flops %d first %s last %s crossings %d later %d wire %.0f" $bit $clock \
      [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName] $crossings_after $later_after \
      $wire_after]
    puts [format "Scan chain %d (%s): %d flops, leaf net crossings %d before, %d after (%d and %d to a later leaf), hops %.0f um before, %.0f um after." \
      $bit $clock [llength $order] $crossings_before $crossings_after $later_before $later_after $wire_before $wire_after]
  }
}
close $report
dict with totals {
  utl::info FLW 951 [format "Scan reorder: %d SI pins moved, leaf net crossings %d before, %d after (%d and %d to a later leaf), hops %.0f um before, %.0f um after." \
    $moved $crossings_before $crossings_after $later_before $later_after $wire_before $wire_after]
}
