# LAYOUT HOOKS
# Steps of the layout that need laypnr's own commands. A level's config.mk
# takes a hook by its LAYOUT_ name, which the layout passes to every stage.
PNR_TREE_HOOK := $(abspath tools/tree_balance.tcl)
