source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_2_route_eco.sdc
set_propagated_clock [all_clocks]

# The timer sees the extracted wires only once they are read back as SPEF.
proc extract {} {
  set spef $::env(RESULTS_DIR)/5_2_route_eco.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
}
extract

# SCHEDULER HOLD ALLOWANCE
# Where the level asks for it, the constraints are read again with the
# scheduler inputs' hold allowance, on the routed tree, so that the fix pads
# those inputs for the flat reading too.
if {[info exists ::env(SCHEDULER_HOLD_ALLOWANCE)]} {
  set ::clock_tree_built 1
  set ::scheduler_hold_allowance $::env(SCHEDULER_HOLD_ALLOWANCE)
  source $::env(LAYOUT_SDC)
  unset_case_analysis [get_ports $::env(SCAN_ENABLE)]
  set_propagated_clock [all_clocks]
  puts "ECO: scheduler inputs' minimum delay taken $::env(SCHEDULER_HOLD_ALLOWANCE) ps early."
}
report_worst_slack -min -digits 1

# A level may ask for a floor above zero at a corner (ECO_HOLD_FLOOR, in ps),
# and one for the ends of one capture clock (ECO_HOLD_CLOCK_FLOOR, clock and
# ps).
set floor 0.0
if {[info exists ::env(ECO_HOLD_FLOOR)]} {
  set floor $::env(ECO_HOLD_FLOOR)
}
set floor_clock {}
set clock_floor {}
if {[info exists ::env(ECO_HOLD_CLOCK_FLOOR)] && [llength $::env(ECO_HOLD_CLOCK_FLOOR)]} {
  lassign $::env(ECO_HOLD_CLOCK_FLOOR) floor_clock clock_floor
}

proc under_floor {floor clock_floor floor_clock count} {
  set paths [find_timing_paths -path_delay min -slack_max $floor -group_path_count $count -endpoint_path_count 1]
  if {$clock_floor ne "" && $clock_floor > $floor} {
    lappend paths {*}[find_timing_paths -path_delay min -slack_max $clock_floor -to [get_clocks $floor_clock] \
      -group_path_count $count -endpoint_path_count 1]
  }
  return $paths
}

# A database that meets hold here is left as it is, since the repair also
# pads ends that meet hold narrowly.
set below [llength [under_floor $floor $clock_floor $floor_clock 1]]
puts "ECO: [expr {$below ? "ends" : "no end"}] under the floor at this corner."
if {[sta::worst_slack_cmd min] >= $floor * 1e-12 && !$below} {
  puts "ECO: hold is met at this corner, nothing to change."
  orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
  exit
}

# HOLD REPAIR
# Only new cells may move, so the standing wires stay valid.
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}

set_dont_use $::env(DONT_USE_CELLS)

# Delay cells stay out of the routed fix, where a chain of them once cost the
# transmit outputs 147 ps of setup.
set_dont_use [get_lib_cells HB*]

global_route -start_incremental
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

# The repair leaves a few ends that it cannot mend, and ends under the
# floor are left to this step too, since the repair's margin pads far beyond
# the ends that ask for it. Each gets a buffer of its own ahead of its pin.
for {set round 0} {$round < 3} {incr round} {
  set failing [under_floor $floor $clock_floor $floor_clock 100]
  if {![llength $failing]} break
  set mended [dict create]
  foreach path $failing {
    set pin [get_property $path endpoint]
    if {[$pin is_top_level_port] || [dict exists $mended [get_full_name $pin]]} continue
    dict set mended [get_full_name $pin] 1
    insert_buffer -buffer_cell $::env(HOLD_BUF_CELL) -load_pins [list $pin] \
      -buffer_name hold_eco -net_name hold_eco
  }
}

set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# REROUTE
# Every net at a new cell lost or gained a pin, so its old wire goes.
set touched 0
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr touched
    }
  }
}
puts "ECO: [expr {[llength [$block getInsts]] - [dict size $before]}] new cells, $touched wires taken out."
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -droute_end_iter 64 -verbose 1

extract
report_worst_slack -min -digits 1
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
