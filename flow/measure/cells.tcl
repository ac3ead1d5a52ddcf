read_db $::env(ODB_FILE)

set block [ord::get_db_block]
set stream [open $::env(RESULT_FILE).part w]
puts $stream "session [$block getName] $::env(STAGE)"

proc microns {value} {
  ord::dbu_to_microns $value
}

proc box {shape} {
  format "%.4f %.4f %.4f %.4f" [microns [$shape xMin]] [microns [$shape yMin]] \
    [microns [$shape xMax]] [microns [$shape yMax]]
}

puts $stream "core [box [$block getCoreArea]]"

# CELLS BY KIND
# Macros (SRAMs and partitions) are listed with their outlines, and with
# their halos where the database holds them.
# Fillers are counted apart, since they only close the rows after routing.
set kinds {}
set areas {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set halo [$inst getHalo]
    if {$halo eq "NULL"} {
      puts $stream "macro [$inst getName] $name [box [$inst getBBox]]"
    } else {
      puts $stream "macro_halo [$inst getName] $name [box [$inst getBBox]] [box $halo]"
    }
    continue
  }

  set type [$master getType]
  if {[$master isFiller]} {
    set kind filler
  } elseif {$type in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [string match ENDCAP* $type]} {
    set kind physical
  } elseif {[string match *_ASAP7_75t_SL $name]} {
    set kind slvt
  } else {
    set kind logic
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  dict incr kinds $kind
  dict set areas $kind [expr {[dict exists $areas $kind] ? [dict get $areas $kind] + $area : $area}]
}
foreach kind {logic slvt physical filler} {
  set count [expr {[dict exists $kinds $kind] ? [dict get $kinds $kind] : 0}]
  set area [expr {$count ? [dict get $areas $kind] : 0.0}]
  puts $stream [format "cells %s %d %.4f" $kind $count $area]
}

puts $stream end
close $stream
file rename -force $::env(RESULT_FILE).part $::env(RESULT_FILE)
