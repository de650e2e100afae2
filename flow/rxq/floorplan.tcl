# Top partition placement

source $::env(FLOW_DIR)/common/geometry.tcl

set block [ord::get_db_block]

# Place the slices in a row over the south channel, west to east, and the
# allocator across the north under the core pins. Neither is turned, so
# each slice's north pins face the allocator's.
for {set s 0} {$s < 4} {incr s} {
  place_macro -macro_name u_slice$s -location [geometry::slice_origin $s] -orientation R0 -exact
  [$block findInst u_slice$s] setPlacementStatus FIRM
}
place_macro -macro_name u_alloc -location [geometry::alloc_origin] -orientation R0 -exact
[$block findInst u_alloc] setPlacementStatus FIRM
