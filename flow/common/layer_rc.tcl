# ===========================================================================
# layer_rc.tcl  Wire parasitics for estimation
# ===========================================================================
source $::env(PLATFORM_DIR)/setRC.tcl

# The platform's clock wire is 51 ohm/um. Trunks run on M5 and M6, so the
# tree is estimated with M5.
set_wire_rc -clock -layer M5
