# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# As in the partition up to M6, with M7 straps over the whole die. The V6
# cuts that pdngen packs between M6 and M7 stand closer than the rules allow,
# so that connection gets its own cut pitch. The M7 straps are the top's
# supply pins, where the chip's grid feeds it from above.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# PARTITIONS
# The top's M7 straps cross each partition and drop onto its M6 supply pins.
# The core grid keeps 0.2 um from each partition's edge. Without it, an M6
# strap in the channel began 48 nm inside the partition's corner, 39 nm
# below its M6 blockage (layout L19, a spacing fault in the router's check).
define_pdn_grid -name partition -voltage_domains CORE -macro -cells $::env(TOP_PARTITION) \
  -halo {0.2 0.2 0.2 0.2}
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.078 0.078}

# SRAMS
# The supply pins run across each SRAM on M4; M5 straps over it join them to
# the core grid's M6.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $::env(LAYOUT_SRAM) \
  -halo {2 2 2 2}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
