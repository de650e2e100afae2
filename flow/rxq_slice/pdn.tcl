# Slice power grid

source $::env(FLOW_DIR)/common/partition_grid.tcl

# Cross the SRAMs' M4 supply rails with M5 straps of their own, joined to
# the M6 straps above.
define_pdn_grid -name ram -voltage_domains CORE -macro -cells fakeregfile_128x64 \
  -halo {0.5 0.5 0.5 0.5} -grid_over_boundary
add_pdn_stripe -grid ram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_connect -grid ram -layers {M4 M5}
add_pdn_connect -grid ram -layers {M5 M6}
