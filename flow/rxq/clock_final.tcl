# Partition clock arrivals on the routed layout

# Report each slice's registers against its aim on the routed wires, after
# the branch sizing of the routing stage. The plan sets the top's tree in
# LVT, so nothing is swapped here: a threshold-voltage trim of the slices'
# delay buffers put SLVT cells in the tree.
source $::env(FLOW_DIR)/rxq/upper_layers.tcl
source $::env(FLOW_DIR)/rxq/clock_views.tcl

set block [ord::get_db_block]
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
set allocator [register_middle u_alloc]
utl::info FLW 976 "allocator registers at [format %.1f $allocator] ps on the routed layout"
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rxq_slice"} {
    lappend slices [$inst getName]
  }
}
foreach slice [lsort $slices] {
  set middle [register_middle $slice]
  set driver [pin_driver $slice *]
  set name [expr {$driver eq "" ? "a shared net" : [[$driver getMaster] getName]}]
  utl::info FLW 978 "$slice registers at [format %.1f $middle] ps, [format %+.1f [expr {$middle - [slice_aim $slice $allocator]}]] ps from the aim, driven by $name"
}
set others [lmap inst [clock_tree_cells] {expr {[string match *_L [[$inst getMaster] getName]] ? [continue] : "[$inst getName] [[$inst getMaster] getName]"}}]
utl::info FLW 979 "[llength [clock_tree_cells]] cells in the clock trees, [llength $others] not in LVT[expr {[llength $others] ? ": [join $others {, }]" : ""}]"
