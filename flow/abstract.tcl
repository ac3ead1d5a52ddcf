source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ABSTRACT_STAGE).odb $::env(ABSTRACT_STAGE)_abstract.sdc
estimate_parasitics -placement

# The model takes the clock latency from the block's own tree, so the source
# latency is left out of it.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(DESIGN_NAME)_slow -cell_name $::env(DESIGN_NAME) \
  $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME)_slow.lib
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME).lef
