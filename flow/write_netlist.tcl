read_db $::env(ODB_FILE)

# PHYSICAL CELLS
# Taps, fillers and end caps have no function, so they are left out of the
# netlist.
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
