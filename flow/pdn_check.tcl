# Every shape of both supplies must hang together, SRAM and partition pins
# included, before placement starts.
check_power_grid -net VDD
check_power_grid -net VSS
