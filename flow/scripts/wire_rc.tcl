# Layer and wire parasitics for estimates

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform prices clock wires at 51 ohm/um, while the tree is routed on M4 to M6.
set_wire_rc -clock -layer M5
