# Allocator pins

source $::env(FLOW_DIR)/common/joint.tcl

set block [ord::get_db_block]

set width $geometry::alloc_width
set height $geometry::alloc_height
lassign [geometry::alloc_origin] alloc_x alloc_y

# Face each slice's north pins across the joint, bit for bit.
for {set s 0} {$s < 4} {incr s} {
  lassign [geometry::slice_origin $s] slice_x
  foreach {bit x} [joint::north_pins] {
    place_pin -pin_name [joint::alloc_bit $bit $s] -layer $joint::layer \
      -location [list [expr {$slice_x - $alloc_x + $x}] 0] -force_to_die_boundary
  }
}

# Put the scan pins in the gaps between the slices, where the top runs
# their nets north from the south edge. The chains are cut into stripes
# west to east, so each pair goes to the gap nearest its stripe: the first
# four chains to the gap west of slice 0, the next four to the channel
# between slices 0 and 1, and so on, the last eight to the channel between
# slices 2 and 3, since the east gap holds the reports. The clock, reset and
# scan enable take the channel between slices 1 and 2, where the clock comes
# up from the south pin.
proc gap_bounds {gap} {
  if {$gap == 0} {
    lassign [geometry::slice_origin 0] east
    return [list $geometry::alloc_x $east]
  }
  lassign [geometry::slice_origin [expr {$gap - 1}]] west
  lassign [geometry::slice_origin $gap] east
  return [list [expr {$west + $geometry::slice_width}] $east]
}

set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
  incr chains
}
set per_gap [expr {max(1, $chains / 5)}]
set gap_pins [dict create]
for {set k 0} {$k < $chains} {incr k} {
  set gap [expr {min($k / $per_gap, 3)}]
  dict lappend gap_pins $gap "scan_in\[$k\]" "scan_out\[$k\]"
}
dict set gap_pins 2 [linsert [dict get $gap_pins 2] $per_gap rst_n clk scan_en]

dict for {gap bits} $gap_pins {
  lassign [gap_bounds $gap] west east
  set west [expr {$west - $alloc_x + 1.0}]
  set east [expr {$east - $alloc_x - 1.0}]
  set pitch [expr {($east - $west) / ([llength $bits] - 1)}]
  set i 0
  foreach bit $bits {
    set x [joint::on_track M3 [expr {$west + $i * $pitch}]]
    place_pin -pin_name $bit -layer M3 -location [list $x 0] -force_to_die_boundary
    incr i
  }
}

# Give each core a window of the north edge for its 68 pins, over its own
# slice. Pins alternate between M3 and M5, and M5 pins keep clear of the
# power straps, which run up to the core's edge.
proc clear_of_straps {x} {
  set first [expr {$geometry::part_inset_x + $geometry::strap_m5_offset}]
  set span [expr {2 * $geometry::strap_m5_width + $geometry::strap_m5_spacing}]
  while {1} {
    set into [expr {fmod($x - $first + 0.1, $geometry::strap_m5_pitch)}]
    if {$into < 0 || $into > $span + 0.2} {
      return $x
    }
    set x [joint::on_track M5 [expr {$x + 0.048}]]
  }
}

set window [expr {($width - 2 * $joint::margin) / 32}]
for {set c 0} {$c < 32} {incr c} {
  set bits [list "core_valid\[$c\]" "core_ready\[$c\]" "core_pop\[$c\]" "core_steal\[$c\]"]
  for {set b 0} {$b < 64} {incr b} {
    lappend bits "core_data\[[expr {64 * $c + $b}]\]"
  }
  set pitch [expr {$window / [llength $bits]}]
  set i 0
  foreach bit $bits {
    set x [expr {$joint::margin + $c * $window + ($i + 0.5) * $pitch}]
    if {$i % 2 == 0} {
      place_pin -pin_name $bit -layer M3 -location [list [joint::on_track M3 $x] $height] -force_to_die_boundary
    } else {
      set x [clear_of_straps [joint::on_track M5 $x]]
      place_pin -pin_name $bit -layer M5 -location [list $x $height] -force_to_die_boundary
    }
    incr i
  }
}

# Put the pop and steal reports at the east end of the south edge, past
# slice 3 and toward the ring node and its counters.
set reports {}
for {set c 0} {$c < 32} {incr c} {
  lappend reports "pop_drop\[$c\]"
}
lappend reports steal_hit_valid
foreach b {0 1 2 3 4} {
  lappend reports "steal_hit_core\[$b\]"
}
foreach b {0 1 2} {
  lappend reports "steal_hit_count\[$b\]"
}
lassign [geometry::slice_origin 3] slice3_x
set west [expr {$slice3_x + $geometry::slice_width - $alloc_x + $joint::margin}]
set pitch [expr {($width - $joint::margin - $west) / ([llength $reports] - 1)}]
set i 0
foreach bit $reports {
  set x [joint::on_track M3 [expr {$west + $i * $pitch}]]
  place_pin -pin_name $bit -layer M3 -location [list $x 0] -force_to_die_boundary
  incr i
}
