# Partition clock offsets of a routed top

source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
load_design 6_final.odb 6_final.sdc
source $::env(FLOW_DIR)/rxq/upper_layers.tcl
source $::env(FLOW_DIR)/rxq/clock_views.tcl

# Time the final layout on its own extraction, as the final report does.
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
set_propagated_clock [all_clocks]
report_clock_offsets
