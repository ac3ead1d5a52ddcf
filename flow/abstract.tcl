source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(ABSTRACT_STAGE)
load_design $stage.odb ${stage}_abstract.sdc

# Once routed, the views take the extracted parasitics and the built trees.
set spef $::env(RESULTS_DIR)/$stage.spef
if {[file exists $spef]} {
  read_spef $spef
  set_propagated_clock [all_clocks]
} else {
  estimate_parasitics -placement
}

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
