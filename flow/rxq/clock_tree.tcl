# Top clock tree preparation

source $::env(FLOW_DIR)/common/clock_tree.tcl

# Keep repair off the nets between the allocator and the core pins. They
# cross the north gap, where no rows are, so any buffer on them would stand
# far from both ends; the allocator's own port cells drive them.
set gap_nets [get_nets -of_objects [get_ports {core_*}]]
set_dont_touch $gap_nets
utl::info FLW 961 "[llength $gap_nets] nets across the north gap left to the allocator"
