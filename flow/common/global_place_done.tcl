# Global placement follow-up

source $::env(FLOW_DIR)/common/port_registers.tcl
source $::env(FLOW_DIR)/common/scan_stitch.tcl
