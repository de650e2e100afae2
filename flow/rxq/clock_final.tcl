# Partition clock arrivals on the routed layout

# Report each slice's registers against its aim on the routed wires, after
# the branch sizing of the routing stage. The plan sets the top's tree in
# LVT, so nothing is swapped here: a threshold-voltage trim of the slices'
# delay buffers put SLVT cells in the tree.
source $::env(FLOW_DIR)/rxq/upper_layers.tcl
source $::env(FLOW_DIR)/rxq/clock_views.tcl

set block [ord::get_db_block]
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
report_clock_offsets
set others [lmap inst [clock_tree_cells] {expr {[string match *_L [[$inst getMaster] getName]] ? [continue] : "[$inst getName] [[$inst getMaster] getName]"}}]
utl::info FLW 979 "[llength [clock_tree_cells]] cells in the clock trees, [llength $others] not in LVT[expr {[llength $others] ? ": [join $others {, }]" : ""}]"
