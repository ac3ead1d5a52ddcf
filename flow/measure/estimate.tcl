# The Liberty sets the units in which the estimates are written.
foreach library $::env(LIB_FILES) {
  read_liberty $library
}
read_db $::env(ODB_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

# NETLIST
# Taps and fillers have no Liberty, so the netlist leaves them out and the
# timing session can refuse any cell that links to nothing.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set type [$master getType]
    if {[$master isFiller] || [string match ENDCAP* $type] ||
        $type in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST_FILE)

# PARASITICS
# Wires are estimated from the placement, or from the global routes once the
# database holds them.
if {$::env(ESTIMATE) eq "global_routing"} {
  estimate_parasitics -global_routing -spef_file $::env(SPEF_FILE)
} else {
  estimate_parasitics -placement -spef_file $::env(SPEF_FILE)
}
