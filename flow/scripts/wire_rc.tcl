# Layer and wire parasitics for estimates
source $::env(PLATFORM_DIR)/setRC.tcl

# The platform's clock wire is 51 ohm/um. The tree is routed on M5 and above, so take M5's.
set_wire_rc -clock -layer M5
