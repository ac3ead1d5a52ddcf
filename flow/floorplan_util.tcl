# Netlist names keep the escapes of bracketed instance names; patterns are
# matched against the plain name, and their brackets stand for themselves.
proc plain_name {name} {
  return [string map {\\ ""} $name]
}

proc bterm_names {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [plain_name [$bterm getName]]
    if {[string match $pattern $name] && [$bterm getSigType] ni {POWER GROUND}} {
      lappend names $name
    }
  }
  return [lsort -dictionary $names]
}

proc existing_bterms {names} {
  set block [ord::get_db_block]
  return [lmap name $names {expr {[$block findBTerm $name] ne "NULL" ? $name : [continue]}}]
}

# Spread pins evenly over [x0, x1] of the north or south edge, alternating
# the two vertical pin layers so that neighbours never share a track.
proc place_pin_row {names edge x0 x1} {
  set count [llength $names]
  if {$count == 0} {
    return
  }
  set die [[ord::get_db_block] getDieArea]
  set y [expr {$edge eq "south" ? 0.0 : [ord::dbu_to_microns [$die yMax]]}]
  set step [expr {double($x1 - $x0) / $count}]
  set index 0
  foreach name $names {
    set layer [lindex $::env(PIN_LAYERS_VERTICAL) [expr {$index % 2}]]
    set x [expr {$x0 + ($index + 0.5) * $step}]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    incr index
  }
}

proc find_insts {patterns} {
  set patterns [lmap pattern $patterns {string map {[ \\[ ] \\]} $pattern}]
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [plain_name [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend found $inst
        break
      }
    }
  }
  if {[llength $found] == 0} {
    utl::error FLW 901 "No instance matches $patterns."
  }
  return $found
}

proc cell_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] *
                            [ord::dbu_to_microns [$master getHeight]]}]
  }
  return $area
}

proc row_height {} {
  set row [lindex [[ord::get_db_block] getRows] 0]
  return [ord::dbu_to_microns [[$row getSite] getHeight]]
}

# Height of a full-width band that holds the cells at the given density,
# rounded up to whole row pairs.
proc band_height {insts width density} {
  set pair [expr {2 * [row_height]}]
  return [expr {ceil([cell_area $insts] / $width / $density / $pair) * $pair}]
}

proc make_region {name insts x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
    [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
  foreach inst $insts {
    $region addInst $inst
  }
  utl::info FLW 902 [format "Region %s: %d cells, %.1f x %.1f um." $name [llength $insts] \
    [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
}

# REGISTER TRACING
# Walks the logic between registers, ports and macros, and stops at nets of
# more than CHANNEL_TRACE_FANOUT pins (enables, resets, scan enable).
proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master findMTerm CLK] ne "NULL" && [$master findMTerm GCLK] eq "NULL"
                && ![$master isBlock]}]
}

proc wide_net {net} {
  return [expr {[$net getSigType] ne "SIGNAL" ||
                [llength [$net getITerms]] > $::env(CHANNEL_TRACE_FANOUT)}]
}

# Registers one logic cone after the given nets, in fanout or fanin
# direction, through at most depth cells.
proc cone_registers {nets direction {depth 1000}} {
  set found [dict create]
  set seen [dict create]
  set level 0
  while {[llength $nets] > 0 && $level <= $depth} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL" || [dict exists $seen $net] || [wide_net $net]} {
        continue
      }
      dict set seen $net 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$direction eq "fanout" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
          continue
        }
        if {[is_register $inst]} {
          if {$direction eq "fanin" || [[$iterm getMTerm] getName] eq "D"} {
            dict set found $inst 1
          }
        } elseif {![[$inst getMaster] isBlock]} {
          foreach other [$inst getITerms] {
            if {$direction eq "fanout" ? [$other isOutputSignal] : [$other isInputSignal]} {
              lappend next [$other getNet]
            }
          }
        }
      }
    }
    set nets $next
    incr level
  }
  return [dict keys $found]
}

proc port_registers {names direction {depth 1000}} {
  set block [ord::get_db_block]
  set nets [lmap name $names {[$block findBTerm $name] getNet}]
  return [cone_registers $nets $direction $depth]
}

proc register_neighbours {insts direction} {
  set nets {}
  foreach inst $insts {
    if {$direction eq "fanout"} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend nets [$iterm getNet]
        }
      }
    } else {
      lappend nets [[$inst findITerm D] getNet]
    }
  }
  return [cone_registers $nets $direction]
}
