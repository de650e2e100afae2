# Partition views

source $::env(SCRIPTS_DIR)/load.tcl

# Time the layout with the level's own constraints, without the port
# drivers, since the timing model would count a driver into every arc, and
# against the built tree.
set ::env(RXQ_VIEW_SDC) 1
set ::clock_tree_built 1
load_design $::env(PARTITION_STAGE).odb 1_2_yosys.sdc

# Take the extracted parasitics of the final layout, or estimates on an
# earlier stage.
set spef $::env(RESULTS_DIR)/$::env(PARTITION_STAGE).spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# Write the timing model of the one corner loaded, then the abstract.
set corner [lindex $::env(CORNERS) 0]
write_timing_model -scene $corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
