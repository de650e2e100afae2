# Wire estimates

source $::env(PLATFORM_DIR)/setRC.tcl

# Estimate clock wires as M5, on which the tree is routed, in place of the
# platform's clock figure of about 51 ohm/um, nearly three times M5's.
set_wire_rc -clock -layer M5

# Apply the layout tool's own timing settings, which it does not keep in
# the database, at every load.
if {[info exists ::env(TIMING_SETTINGS_TCL)]} {
  source $::env(TIMING_SETTINGS_TCL)
}
