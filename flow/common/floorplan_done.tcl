# Floorplan record

# Check that every supply pin, the SRAMs' included, reaches the grid.
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_def $::env(RESULTS_DIR)/2_floorplan.def
