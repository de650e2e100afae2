# Wire estimates

source $::env(PLATFORM_DIR)/setRC.tcl

# Estimate clock wires as M5, on which the tree is routed, in place of the
# platform's clock figure of about 51 ohm/um, nearly three times M5's.
set_wire_rc -clock -layer M5
