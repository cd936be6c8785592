# Wire parasitics for estimation: the platform's values, with the clock estimated on M5
source $::env(PLATFORM_DIR)/setRC.tcl

# The platform estimates clock wires at 51 ohm/um, while the tree is routed on M4 and above (M5 has 19).
set_wire_rc -clock -layer M5
