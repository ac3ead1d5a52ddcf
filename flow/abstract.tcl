source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ABSTRACT_STAGE).odb $::env(ABSTRACT_STAGE)_abstract.sdc
estimate_parasitics -placement

# The model takes the clock latency from the block's own tree, so the source
# latency is left out of it.
set_clock_latency -source 0 [all_clocks]
# One corner is loaded in each session. With several loaded, the fast view
# would get the slow corner's clock-to-output and hide hold misses at the top.
set view $::env(ABSTRACT_VIEW)
write_timing_model -library_name $::env(DESIGN_NAME)_$view -cell_name $::env(DESIGN_NAME) \
  $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME)_$view.lib
if {$view eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME).lef
}
