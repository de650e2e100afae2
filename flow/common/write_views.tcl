# Partition views

source $::env(SCRIPTS_DIR)/load.tcl

# Time the layout with the level's own constraints, without the port
# drivers, since the timing model would count a driver into every arc.
set ::env(RXQ_VIEW_SDC) 1
load_design $::env(PARTITION_STAGE).odb 1_2_yosys.sdc
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]

# Write the timing model of the one corner loaded, then the abstract.
set corner [lindex $::env(CORNERS) 0]
write_timing_model -scene $corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
