# DESIGN
# The corners are loaded together, so that the procedure picks for each clock
# the register clock pin nearest its mean arrival at all of them. The
# procedure leaves out the macros' clock pins only where their LEF marks them
# as blocks, so the netlist is linked over the LEF views as at sign-off.
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach library $::env(LIB_FILES_$corner) {
    read_liberty -corner $corner $library
  }
}
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)

# A SPEF read without a corner annotated the first corner alone, and the
# fast corner's clock arrivals came out 9 ps early.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(SPEF)
}

# CONSTRAINTS
# The project's constraints are read with the clocks still ideal, which sets
# their budgets against the plain clocks at once. The references are then
# resolved on the propagated trees, one call a clock.
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set ::clock_tree_built 1

# REFERENCES
# A call names one clock, or a clock of each channel through the loop
# variable (rclk_$channel).
set stream [open $::env(SDC)]
set text [read $stream]
close $stream
set call_pattern {\[at_mean_arrival\s+([^]\s]+)\]}
set references {}
foreach {call name} [regexp -all -inline $call_pattern $text] {
  foreach clock [get_clocks [regsub -all {\$\{?\w+\}?} $name *]] {
    set clock [get_name $clock]
    if {[dict exists $references $clock]} continue
    set words [at_mean_arrival $clock]
    if {$words eq [list -clock $clock]} {
      dict set references $clock {}
    } elseif {[lrange $words 0 2] eq [list -clock $clock -reference_pin] && [llength $words] == 4} {
      dict set references $clock [lindex $words 3]
    } else {
      error "at_mean_arrival $clock gave $words"
    }
  }
}
if {![dict size $references]} {
  error "$::env(SDC) calls at_mean_arrival for no clock"
}

# The pin's arrival at each corner is written beside it, midway between early
# and late as the procedure takes it.
proc pin_arrival {pin clock corner} {
  with_output_to_variable report [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+) " $report -> early late]
      || ![string is double -strict $early] || ![string is double -strict $late]} {
    error "no rising $clock arrival at [get_full_name $pin] at $corner: $report"
  }
  format %.1f [expr {($early + $late) / 2}]
}

# A name in a pattern of get_pins keeps its brackets only when escaped.
proc pin_pattern {name} {
  string map {[ \\[ ] \\]} [string map {\\[ [ \\] ]} $name]
}

set block [list \
  "# PORT BUDGET REFERENCES" \
  "# The core and scan budgets count from one register clock pin of each" \
  "# clock, the one nearest its mean arrival at [join $::env(CORNERS) {, }] on the final" \
  "# layout, and need the clocks propagated through the trees. A clock that" \
  "# reaches no register outside the partitions counts from its port. The" \
  "# list gives the pin's arrival (ps)." \
  "set_propagated_clock \[all_clocks\]" \
  "" \
  [format "# %-12s %s" clock "arrival at [join $::env(CORNERS) {, }]"]]
dict for {clock pin} $references {
  if {$pin eq ""} {
    set arrivals "port"
  } else {
    set arrivals [join [lmap corner $::env(CORNERS) { pin_arrival $pin $clock $corner }] {, }]
  }
  lappend block [format "# %-12s %s" $clock $arrivals]
}
dict for {clock pin} $references {
  if {$pin eq ""} {
    lappend block "set budget_reference($clock) \[list -clock $clock\]"
    continue
  }
  set pattern [pin_pattern [get_full_name $pin]]
  if {[get_pins $pattern] ne $pin} {
    error "the pattern $pattern does not find the pin [get_full_name $pin] alone"
  }
  lappend block "set budget_reference($clock) \[list -clock $clock -reference_pin \[get_pins {$pattern}\]\]"
}

# HAND-OFF FILE
# The procedures' source line gives way to the references, and each call to
# its clock's entry.
set procedures [regsub -all {[][\\.*?+^$(){}|]} $::env(PROCEDURES) {\\&}]
set lines {}
set replaced 0
foreach line [split [string trimright $text \n] \n] {
  if {[regexp "^\\s*source\\s+$procedures\\s*$" $line]} {
    lappend lines {*}$block
    incr replaced
    continue
  }
  lappend lines [regsub -all $call_pattern $line {$budget_reference(\1)}]
}
set output [join $lines \n]\n
if {$replaced != 1} {
  error "$::env(SDC) sources $::env(PROCEDURES) $replaced times, not once"
}
foreach word [list at_mean_arrival mean_clock_arrival clock_tree_built [file dirname $::env(PROCEDURES)]] {
  if {[string first $word $output] >= 0} {
    error "the hand-off constraints still hold $word"
  }
}
foreach line [split $output \n] {
  if {[regexp {^\s*source\s} $line] && ![string match {*\[file dirname \[info script\]\]*} $line]} {
    error "the hand-off constraints source a file outside their folder: $line"
  }
}

set stream [open $::env(RESULT_FILE).part w]
puts -nonewline $stream $output
close $stream
file rename -force $::env(RESULT_FILE).part $::env(RESULT_FILE)
puts "$::env(RESULT_FILE): [dict size $references] references"
dict for {clock pin} $references {
  puts "  $clock [expr {$pin eq "" ? "port" : [get_full_name $pin]}]"
}
