# Slice pins

source $::env(FLOW_DIR)/common/joint.tcl

set height $geometry::slice_height

# Place the north pins facing the allocator's lane and slice pins.
foreach {bit x} [joint::north_pins] {
  place_pin -pin_name $bit -layer $joint::layer -location [list $x $height] -force_to_die_boundary
}

# Spread the south pins over the edge, each scan pair at the start of its
# quarter, where its chain begins and ends, and the clock in the middle.
set south {}
for {set k 0} {$k < 4} {incr k} {
  lappend south "scan_in\[$k\]" "scan_out\[$k\]"
  for {set b [expr {16 * $k}]} {$b < 16 * ($k + 1)} {incr b} {
    lappend south "enq_data\[$b\]"
  }
  if {$k == 1} {
    lappend south enq_wake enq_valid "enq_queue\[0\]" "enq_queue\[1\]" "enq_queue\[2\]" clk rst_n scan_en
  }
  lappend south "enq_space\[[expr {2 * $k}]\]" "enq_space\[[expr {2 * $k + 1}]\]"
}
foreach {bit x} [joint::spread $south] {
  place_pin -pin_name $bit -layer $joint::layer -location [list $x 0] -force_to_die_boundary
}
