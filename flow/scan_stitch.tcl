set block [ord::get_db_block]
set db [ord::get_db]
set strip_row 2.16

proc scan_buffer {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The register or input port behind a net, through buffers and inverters.
proc net_source {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return {}
    }
    set inst [$driver getInst]
    if {![scan_buffer $inst]} {
      return [list inst [$inst getName]]
    }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Serpentine over rows of the given height, from the north when down is 1.
proc serpentine {insts row down} {
  set keyed {}
  foreach inst $insts {
    lassign [centre $inst] x y
    set band [expr {int($y / $row)}]
    if {$down} {
      set band [expr {-$band}]
    }
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $item 2}]
}

# DOMAINS
set domain [dict create]
foreach clock [lsort -unique $::env(SCAN_CHAINS)] {
  foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[$inst findITerm SI] ne "NULL"} {
      dict set domain [$inst getName] $clock
    }
  }
}

set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL"} {
    if {![dict exists $domain [$inst getName]]} {
      utl::error FLW 920 "Scan flop [$inst getName] is in none of the clocks $::env(SCAN_CHAINS)."
    }
    lappend flops $inst
  }
}

# SYNCHRONIZER FIRST STAGES
# A flop whose data come straight from an asynchronous port, or from a
# register of a clock that is not synchronous to its own, must not end a chain.
proc related {a b} {
  return [expr {$a eq $b || ($a in $::env(SCAN_SYNCHRONOUS) && $b in $::env(SCAN_SYNCHRONOUS))}]
}

set first_stage [dict create]
foreach inst $flops {
  lassign [net_source [[$inst findITerm D] getNet]] kind source
  set name [$inst getName]
  if {($kind eq "port" && [regsub {\[.*} $source ""] in $::env(SCAN_ASYNC_PORTS)) ||
      ($kind eq "inst" && [dict exists $domain $source] &&
       ![related [dict get $domain $source] [dict get $domain $name]])} {
    dict set first_stage $name 1
  }
}

# ORDER
# The flops of a clock are cut into upright strips, one a chain, and each
# strip is walked down its west half and up its east half, so that both ends
# of a chain lie at the north edge, near the scan ports.
set row [ord::microns_to_dbu $strip_row]
array unset chains
foreach clock [lsort -unique $::env(SCAN_CHAINS)] {
  set members {}
  foreach inst $flops {
    if {[dict get $domain [$inst getName]] eq $clock} {
      lappend members $inst
    }
  }
  set count [llength [lsearch -all -exact $::env(SCAN_CHAINS) $clock]]
  if {[llength $members] < 2 * $count} {
    utl::error FLW 921 "Clock $clock has [llength $members] scan flops for $count chains."
  }
  set by_x [lmap item [lsort -real -index 0 [lmap inst $members {list [lindex [centre $inst] 0] $inst}]] {lindex $item 1}]
  set size [expr {double([llength $by_x]) / $count}]
  for {set strip 0} {$strip < $count} {incr strip} {
    set part [lrange $by_x [expr {round($strip * $size)}] [expr {round(($strip + 1) * $size) - 1}]]
    set split [expr {[llength $part] / 2}]
    set order [concat [serpentine [lrange $part 0 [expr {$split - 1}]] $row 1] \
                      [serpentine [lrange $part $split end] $row 0]]
    set last [expr {[llength $order] - 1}]
    for {set index $last} {$index > 0 && [dict exists $first_stage [[lindex $order $index] getName]]} {incr index -1} {}
    if {$index != $last} {
      set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
    }
    lappend chains($clock) $order
  }
}

# CONNECT
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 922 "No scan port $name."
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# The scan output is tied low in the netlist, through buffers or not. The
# buffer nearest the tie takes the chain; without one a new buffer is put in.
proc drive_scan_out {block port chain_net near} {
  set net [port_net $block $port]
  set input ""
  set driver [net_driver $net]
  while {$driver ne "" && [scan_buffer [$driver getInst]]} {
    set input [[$driver getInst] findITerm A]
    set driver [net_driver [$input getNet]]
  }
  if {$driver ne "" && ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
    utl::error FLW 924 "$port is driven by [[$driver getInst] getName], not by a tie cell."
  }
  if {$input eq ""} {
    if {$driver ne ""} {
      $driver disconnect
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SCAN_OUT_BUFFER)] "[string map {\[ _ \] {}} $port]_buf"]
    set box [$near getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $chain_net
    [$buffer findITerm Y] connect $net
  } else {
    $input disconnect
    $input connect $chain_net
  }
  if {$driver ne ""} {
    set tie [$driver getInst]
    set tie_net [$driver getNet]
    if {$tie_net eq "NULL" || [llength [$tie_net getITerms]] <= 1} {
      odb::dbInst_destroy $tie
      if {$tie_net ne "NULL"} {
        odb::dbNet_destroy $tie_net
      }
    }
  }
}

# Each scan input enters its chain through a buffer of its own, so that no
# port meets a flop directly where the hold repair leaves it alone.
proc buffer_scan_in {block port near} {
  set net [port_net $block $port]
  set name [string map {\[ _ \] {}} $port]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SCAN_OUT_BUFFER)] "${name}_buf"]
  set box [$near getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  set chain_net [odb::dbNet_create $block "${name}_chain"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $chain_net
  return $chain_net
}

# Entry i of SCAN_CHAINS is the chain on scan_in and scan_out bit
# SCAN_FIRST_BIT + i.
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
set used [dict create]
set index 0
foreach clock $::env(SCAN_CHAINS) {
  dict incr used $clock
  set chain [lindex $chains($clock) [expr {[dict get $used $clock] - 1}]]
  set bit [expr {$::env(SCAN_FIRST_BIT) + $index}]
  set previous [buffer_scan_in $block "$::env(SCAN_IN)\[$bit\]" [lindex $chain 0]]
  foreach inst $chain {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $previous
    set previous [output_net $block $inst]
  }
  drive_scan_out $block "$::env(SCAN_OUT)\[$bit\]" $previous [lindex $chain end]
  puts $report [format "chain %d clock %s flops %d first %s last %s" $bit $clock [llength $chain] \
    [[lindex $chain 0] getName] [[lindex $chain end] getName]]
  incr index
}
close $report
utl::info FLW 923 "Scan stitch: $index chains over [llength $flops] flops,\
  [dict size $first_stage] synchronizer first stages kept off chain ends."
