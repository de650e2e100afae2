# Top clock tree preparation

source $::env(FLOW_DIR)/common/clock_tree.tcl
