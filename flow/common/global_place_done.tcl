# Global placement follow-up

# The output registers that the level names move to their pins, the scan
# chains are stitched by location, and the spare cells come last, so that
# no chain takes them.
if {[info exists ::env(PORT_REGISTERS)] && $::env(PORT_REGISTERS) ne ""} {
  source $::env(FLOW_DIR)/common/port_registers.tcl
}
source $::env(FLOW_DIR)/common/scan_stitch.tcl
uplevel #0 [list source $::env(FLOW_DIR)/common/spare_cells.tcl]
