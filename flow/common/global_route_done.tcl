# Global route record

set figures_stage global_route
source $::env(FLOW_DIR)/common/stage_figures.tcl
