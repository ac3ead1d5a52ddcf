source [file join [file dirname [info script]] floorplan_util.tcl]
source $::env(LAYOUT_DIR)/floorplan.tcl

set block [ord::get_db_block]
set die_x1 [ord::dbu_to_microns [[$block getDieArea] xMax]]
set partition_count [llength $::floorplan(partition_slots)]

# EDGE ROWS
# The first and the last row each have a VSS rail on a die edge, among the
# south or north pins, which keep the grid's M5 straps from dropping vias
# onto it, so that rail is fed only between pin groups. Both rows are
# removed, so that no cell, the clock roots beside clk_mc and clk_cfg or the
# PHY ports' buffers, draws its current from such a rail.
set die_y0 [[$block getDieArea] yMin]
set die_y1 [[$block getDieArea] yMax]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] <= $die_y0 || [$box yMax] >= $die_y1} {
    odb::dbRow_destroy $row
  }
}

proc instance_of {pattern} {
  set insts [find_insts [list $pattern]]
  if {[llength $insts] != 1} {
    utl::error FLW 930 "Pattern $pattern matches [llength $insts] instances, not one."
  }
  return [lindex $insts 0]
}

# PARTITIONS
# In a row along the south edge, unmirrored, so every copy has its PHY pins
# in the same order.
for {set n 0} {$n < $partition_count} {incr n} {
  set partition($n) [instance_of [format $::env(TOP_PARTITION_INSTANCE) $n]]
  lassign [lindex $::floorplan(partition_slots) $n] x y
  place_macro -macro_name [$partition($n) getName] -location [list $x $y] -orientation R0
  $partition($n) setPlacementStatus FIRM
}

# SRAMS
# Over each byte group of a partition stands a pair of SRAMs whose pin edges
# face each other across a wrapper channel: the west one mirrored, the east
# one as drawn, since the macro's pins lie on its west edge.
set pair_index 0
for {set n 0} {$n < $partition_count} {incr n} {
  set owned [find_insts [list [format $::env(TOP_SRAM_OWNER) $n]]]
  foreach pair $::env(TOP_SRAM_PAIRS) {
    lassign [split $pair :] west_pattern east_pattern
    lassign [lindex $::floorplan(sram_pairs) $pair_index] west_x west_y east_x east_y
    foreach pattern [list $west_pattern $east_pattern] x [list $west_x $east_x] \
        y [list $west_y $east_y] orient {MY R0} {
      set pattern [string map {[ \\[ ] \\]} $pattern]
      set match [lmap inst $owned {expr {[[$inst getMaster] isBlock] &&
        [string match $pattern [plain_name [$inst getName]]] ? $inst : [continue]}}]
      if {[llength $match] != 1} {
        utl::error FLW 931 "Channel $n has [llength $match] SRAMs matching $pattern."
      }
      set sram [lindex $match 0]
      place_macro -macro_name [$sram getName] -location [list $x $y] -orientation $orient
      $sram setPlacementStatus FIRM
    }
    incr pair_index
  }
}

# PINS OF ONE PARTITION
# A port wired to exactly one partition pin stands straight over or under it
# on the same edge: PHY ports south of their pins, scan ports north.
proc partition_pin {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] getMaster] eq [[ord::get_db] findMaster $::env(TOP_PARTITION)]} {
      lappend found $iterm
    }
  }
  return $found
}

proc iterm_x {iterm} {
  set box [$iterm getBBox]
  return [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}

proc iterm_layer {iterm} {
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach shape [$mpin getGeometry] {
      return [[$shape getTechLayer] getName]
    }
  }
}

proc place_pin_over {name iterm edge} {
  set x [iterm_x $iterm]
  set die [[ord::get_db_block] getDieArea]
  set y [expr {$edge eq "south" ? 0.0 : [ord::dbu_to_microns [$die yMax]]}]
  place_pin -pin_name $name -layer [iterm_layer $iterm] -location [list $x $y] -force_to_die_boundary
}

proc iterm_edge {iterm} {
  set box [$iterm getBBox]
  set inst_box [[$iterm getInst] getBBox]
  return [expr {[$box yMin] + [$box yMax] > [$inst_box yMin] + [$inst_box yMax] ? "north" : "south"}]
}

set placed {}
foreach name [bterm_names *] {
  set net [[$block findBTerm $name] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set iterms [partition_pin $net]
  if {[llength $iterms] == 1} {
    set iterm [lindex $iterms 0]
    place_pin_over $name $iterm [iterm_edge $iterm]
    lappend placed $name
  }
}

# SCHEDULER PORTS
# Port N's request and response bits stand over the partition pins of the
# same bit, so each bit runs straight up from partition to scheduler; bits
# without such a pin share the middle of the partition's north edge.
for {set n 0} {$n < $partition_count} {incr n} {
  set box [$partition($n) getBBox]
  set centre [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set rest {}
  foreach mapping $::env(TOP_CHANNEL_PORTS) {
    lassign [split $mapping :] top_prefix partition_prefix
    set top_prefix [format $top_prefix $n]
    foreach name [bterm_names "$top_prefix*"] {
      if {$name in $placed} {
        continue
      }
      set iterm [$partition($n) findITerm "$partition_prefix[string range $name [string length $top_prefix] end]"]
      if {$iterm ne "NULL"} {
        place_pin_over $name $iterm north
      } else {
        lappend rest $name
      }
      lappend placed $name
    }
  }
  place_pin_row $rest north [expr {$centre - $::env(TOP_MIDDLE_WIDTH) / 2.0}] \
    [expr {$centre + $::env(TOP_MIDDLE_WIDTH) / 2.0}]
}

# SHARED PORTS
# Clocks, resets, the register port and the top's own scan ports take the
# middle of the north edge, clk_mc and clk_cfg at its centre.
set rest {}
foreach name [bterm_names *] {
  if {$name ni $placed && $name ni {clk_mc clk_cfg}} {
    lappend rest $name
  }
}
set split [expr {[llength $rest] / 2}]
set rest [concat [lrange $rest 0 [expr {$split - 1}]] clk_mc clk_cfg [lrange $rest $split end]]
set middle [expr {$die_x1 / 2.0}]
place_pin_row $rest north [expr {$middle - $::env(TOP_MIDDLE_WIDTH) / 2.0}] \
  [expr {$middle + $::env(TOP_MIDDLE_WIDTH) / 2.0}]
