# SETUP REPAIR AT PLACEMENT
# Hold is left to the clock tree stage, where the clocks are real.
estimate_parasitics -placement
repair_timing -setup -repair_tns $::env(PLACE_REPAIR_TNS) -setup_margin $::env(PLACE_REPAIR_MARGIN)
detailed_placement
estimate_parasitics -placement
