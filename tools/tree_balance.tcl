# The tree is evened out once, judged by skew alone, to the skew limit that
# it was built with.
set cts_args $::env(CTS_ARGS)
set index [lsearch -exact $cts_args -max_skew]
if {$index < 0} {
  utl::error FLW 960 "CTS_ARGS gives no -max_skew for the tree balance."
}
estimate_parasitics -placement
repair_clock_tree -max_skew [lindex $cts_args [expr {$index + 1}]] -judge_by skew
