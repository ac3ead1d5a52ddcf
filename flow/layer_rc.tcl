source $::env(PLATFORM_DIR)/setRC.tcl

# Clock trees are routed on the upper layers, so their wires are estimated
# with M5's resistance rather than the platform's average of 51 ohm/um.
set_wire_rc -clock -layer M5
