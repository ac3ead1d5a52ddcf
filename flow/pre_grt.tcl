# HOLD MARGIN
if {[info exists ::env(GRT_HOLD_SLACK_MARGIN)]} {
  set ::env(HOLD_SLACK_MARGIN) $::env(GRT_HOLD_SLACK_MARGIN)
}
