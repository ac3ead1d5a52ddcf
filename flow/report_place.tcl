source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set block [ord::get_db_block]
set report [open $::env(REPORT_FILE) w]

# TIMING BY CLOCK
puts $report "clock          WNS (ps)    TNS (ps)  violating endpoints"
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  set paths [find_timing_paths -path_group $clock -sort_by_slack -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max 0]
  set worst [find_timing_paths -path_group $clock -sort_by_slack -group_path_count 1]
  set wns [expr {[llength $worst] ? [format %.1f [get_property [lindex $worst 0] slack]] : "none"}]
  set tns 0.0
  foreach path $paths {
    set tns [expr {$tns + [get_property $path slack]}]
  }
  puts $report [format "%-12s %10s %11.1f %8d" $clock $wns $tns [llength $paths]]
}

# CELLS
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
set cells 0
set slvt 0
set slvt_area 0.0
set scan 0
set physical 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match TAPCELL* [$master getName]]} {
    incr physical
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
    set slvt_area [expr {$slvt_area + $area}]
  }
  if {[$inst findITerm SI] ne "NULL"} {
    incr scan
  }
}
puts $report ""
puts $report [format "cells                 %d (scan flops %d, taps %d)" $cells $scan $physical]
puts $report [format "utilization           %.1f %% (%.0f um2 of %.0f um2 free core)" \
  [expr {100.0 * $cell_area / ($core_area - $macro_area)}] $cell_area [expr {$core_area - $macro_area}]]
puts $report [format "SLVT share            %.1f %% of cells, %.1f %% of cell area" \
  [expr {100.0 * $slvt / $cells}] [expr {100.0 * $slvt_area / ($cell_area)}]]

# CONGESTION
set congestion_file $::env(REPORTS_DIR)/place_congestion.rpt
file delete $congestion_file
global_route -allow_congestion -congestion_report_file $congestion_file
array set edges {Horizontal 0 Vertical 0}
set worst 0
if {[file exists $congestion_file]} {
  set stream [open $congestion_file]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {violation type: (\w+) congestion} $line -> direction]} {
      incr edges($direction)
    } elseif {[regexp {congestion:(\d+)} $line -> over] && $over > $worst} {
      set worst $over
    }
  }
  close $stream
}
puts $report ""
puts $report [format "global route           %d horizontal and %d vertical gcell edges over capacity, worst by %d tracks" \
  $edges(Horizontal) $edges(Vertical) $worst]
close $report

# WORST PATHS
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  report_checks -path_group $clock -group_path_count 3 -fields {fanout cap slew} -digits 1 \
    >> $::env(REPORT_FILE)
}
