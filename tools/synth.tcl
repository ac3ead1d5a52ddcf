set clock_gate ""
foreach {name value} $argv { set $name $value }
file mkdir $out

# LIBRARIES
set_thread_count $threads
foreach file [concat $libraries $macros] { read_liberty $file }
set_dont_use $dont_use

# REGISTERS
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
set options {}
foreach module $black_boxes { lappend options -blackbox $module }
foreach parameter $parameters { lappend options -parameter $parameter }
read_rtl -top $top {*}$options {*}$files
read_sdc -read_dir /opt/signoff $sdc

# The port budgets count from the registers' mean clock arrival, but gatesyn
# counts them from the clock source and adds its estimate of the tree depth.
# Clocks that arrive at 0 make the two agree.
set_clock_latency 0 [all_clocks]

# CLOCK GATES
# Enables of eight bits or more become clock gates, which the layout ties to
# scan_en for shift. This replaces a multiplexer per register bit.
if {$clock_gate ne ""} {
  set_clock_gating -cells $clock_gate -min_bits 8
}

# BUILD
synthesize -stages $out/stages

# REPORTS
report_results > $out/results.txt
report_cell_usage -flat > $out/cell_usage.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 -format end > $out/endpoints.txt
report_checks -path_count 5 > $out/paths.txt
report_self_check > $out/self_check.txt

# WORST ENDPOINT BY CLOCK
file delete $out/clocks.txt
foreach clock [all_clocks] {
  set heading [open $out/clocks.txt a]
  puts $heading "clock [get_name $clock]"
  close $heading
  report_checks -to $clock -format end >> $out/clocks.txt
}

# CELL COUNT
# Buffers and ties are left out of the logic cells, as the sign-off size check does.
set total 0
set drivers 0
set slvt_cells 0
foreach cell [get_cells *] {
  if {[get_property $cell is_macro]} continue
  set name [get_property $cell ref_name]
  incr total
  if {[get_property $cell is_buffer] || [string match TIE* $name]} { incr drivers }
  if {[string match *_ASAP7_75t_SL $name]} { incr slvt_cells }
}
set count [open $out/cells.txt w]
puts $count "cells $total"
puts $count "logic_cells [expr {$total - $drivers}]"
puts $count "registers [llength [all_registers -cells]]"
puts $count "slvt_share [format %.3f [expr {double($slvt_cells) / $total}]]"
close $count

write_netlist $out/$top.v
