source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(REPORT_STAGE)
load_design $stage.odb ${stage}_report.sdc

# The shift paths are timed as the repair after the tree sees them, with the
# port budgets on the tree and scan_en free.
set ::clock_tree_built 1
source $::env(LAYOUT_SDC)
unset_case_analysis [get_ports $::env(SCAN_ENABLE)]
set_propagated_clock [all_clocks]
set spef $::env(RESULTS_DIR)/$stage.spef
if {[file exists $spef]} {
  read_spef $spef
} elseif {[string match 5_* $stage] || [string match 6_* $stage]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set report [open $::env(REPORT_FILE) w]
puts $report "stage $stage, corner $::env(CORNER)"

proc passes_through {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# The flop or port behind an SI pin, through buffers.
proc chain_source {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return ""
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![passes_through $driver]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# CHAIN LINKS
set links 0
set shared 0
set leaf_of [dict create]
set link_kind [dict create]
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if {$si eq "NULL"} continue
  set capture [[$inst findITerm CLK] getNet]
  dict set leaf_of [$inst getName] [$capture getName]
  set source [chain_source [$si getNet]]
  if {$source eq "" || [$source findITerm CLK] eq "NULL"} continue
  incr links
  set same [expr {[[$source findITerm CLK] getNet] eq $capture}]
  incr shared $same
  dict set link_kind [$inst getName] [expr {$same ? "shared" : "other"}]
}
puts $report [format "chain links %d, on one leaf net %d (%.1f%%), across leaf nets %d" \
  $links $shared [expr {100.0 * $shared / max($links, 1)}] [expr {$links - $shared}]]

# HOLD ON SI PINS
set si_pins [get_pins -hierarchical */SI]
set paths [find_timing_paths -path_delay min -to $si_pins -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max [expr {$::env(HOLD_SLACK_MARGIN) + 0.0}]]
set counts [dict create shared 0 other 0 port 0]
set worst [dict create shared {} other {} port {}]
foreach path $paths {
  set name [[sta::sta_to_db_inst [get_property [get_property $path endpoint] instance]] getName]
  set kind [expr {[dict exists $link_kind $name] ? [dict get $link_kind $name] : "port"}]
  dict incr counts $kind
  set slack [get_property $path slack]
  if {[dict get $worst $kind] eq "" || $slack < [dict get $worst $kind]} {
    dict set worst $kind $slack
  }
}
puts $report [format "SI ends under the %s ps margin: %d (one leaf %d, across leaves %d, from a port %d)" \
  $::env(HOLD_SLACK_MARGIN) [llength $paths] [dict get $counts shared] [dict get $counts other] \
  [dict get $counts port]]
puts $report "worst SI hold slack (ps): [join [lmap kind {shared other port} {
  format "%s %s" [dict get {shared {one leaf} other {across leaves} port {from a port}} $kind] \
    [expr {[dict get $worst $kind] eq "" ? "none" : [format %.1f [dict get $worst $kind]]}]}] {, }]"

# HOLD BUFFERS BY END
# Each buffer named hold* is counted by the pins that it finally reaches.
proc final_pins {net} {
  set pins {}
  foreach bterm [$net getBTerms] {
    lappend pins port
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[passes_through $inst]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend pins {*}[final_pins $output]
      }
    } else {
      lappend pins [[$iterm getMTerm] getName]
    }
  }
  return $pins
}

set buffers [dict create]
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} continue
  set pins [lsort -unique [final_pins [[$inst findITerm Y] getNet]]]
  set kind [expr {[llength $pins] == 1 ? [lindex $pins 0] : "mixed"}]
  dict incr buffers $kind
}
set total 0
foreach kind [lsort [dict keys $buffers]] {
  incr total [dict get $buffers $kind]
}
puts $report "hold buffers $total, by the pins they reach: [join [lmap kind [lsort [dict keys $buffers]] {format "%s %d" $kind [dict get $buffers $kind]}] {, }]"
close $report

# WORST SI PATHS
report_checks -path_delay min -from [all_registers -clock_pins] -to $si_pins -group_path_count 3 \
  -endpoint_path_count 1 -format full_clock_expanded -fields {fanout cap slew net} -digits 1 >> $::env(REPORT_FILE)
report_checks -path_delay min -from [all_inputs] -to $si_pins -group_path_count 2 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {fanout cap slew net} -digits 1 >> $::env(REPORT_FILE)
