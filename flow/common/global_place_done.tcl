# Global placement follow-up

# The output registers that the level names move to their pins, and the
# scan chains are stitched by location.
if {[info exists ::env(PORT_REGISTERS)] && $::env(PORT_REGISTERS) ne ""} {
  source $::env(FLOW_DIR)/common/port_registers.tcl
}
source $::env(FLOW_DIR)/common/scan_stitch.tcl
