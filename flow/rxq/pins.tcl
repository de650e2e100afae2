# Top pins

source $::env(FLOW_DIR)/common/geometry.tcl

set block [ord::get_db_block]
set width [ord::dbu_to_microns [[$block getDieArea] dx]]
set height [ord::dbu_to_microns [[$block getDieArea] dy]]

# Centre x and layer of a partition pin, from the placed instance.
proc partition_pin {inst_name pin_name} {
  set iterm [[[ord::get_db_block] findInst $inst_name] findITerm $pin_name]
  set box [$iterm getBBox]
  set layer [[[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer] getName]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] $layer]
}

# Stand each core pin straight above the allocator pin that it feeds.
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match core_* $name]} {
    lassign [partition_pin u_alloc $name] x layer
    place_pin -pin_name $name -layer $layer -location [list $x $height] -force_to_die_boundary
  }
}

# Put each scan chain of a partition under its partition pins, and the
# clock, reset and scan enable under the allocator's, in the middle channel.
for {set s 0} {$s < 4} {incr s} {
  for {set k 0} {$k < 4} {incr k} {
    set chain [expr {4 * $s + $k}]
    foreach dir {in out} {
      lassign [partition_pin u_slice$s "scan_$dir\[$k\]"] x layer
      place_pin -pin_name "scan_$dir\[$chain\]" -layer $layer -location [list $x 0] -force_to_die_boundary
    }
  }
}
for {set k 0} {$k < 4} {incr k} {
  foreach dir {in out} {
    lassign [partition_pin u_alloc "scan_$dir\[$k\]"] x layer
    place_pin -pin_name "scan_$dir\[[expr {16 + $k}]\]" -layer $layer -location [list $x 0] -force_to_die_boundary
  }
}
foreach name {clk rst_n scan_en} {
  lassign [partition_pin u_alloc $name] x layer
  place_pin -pin_name $name -layer $layer -location [list $x 0] -force_to_die_boundary
}

# Put the top's own chains under its columns: clock chains under the
# steering logic, the ring chain under the ring node, short of the strip.
set x 2.0
foreach chain {20 21 22} {
  foreach dir {in out} {
    place_pin -pin_name "scan_$dir\[$chain\]" -layer M3 -location [list $x 0] -force_to_die_boundary
    set x [expr {$x + 2.0}]
  }
}
set x [expr {$geometry::reduced_width - 8.0}]
foreach dir {in out} {
  place_pin -pin_name "scan_$dir\[23\]" -layer M3 -location [list $x 0] -force_to_die_boundary
  set x [expr {$x + 2.0}]
}

# Spread the ingress pins along the west edge beside the steering column.
set west [list rx_valid rx_ready]
for {set b 0} {$b < 64} {incr b} {
  lappend west "rx_data\[$b\]"
}
set bottom [expr {$geometry::slice_y + 2.0}]
set pitch [expr {($geometry::slice_height - 4.0) / ([llength $west] - 1)}]
set i 0
foreach name $west {
  place_pin -pin_name $name -layer M4 -location [list 0 [expr {$bottom + $i * $pitch}]] -force_to_die_boundary
  incr i
}

# Keep the ring pins in this order on the east edge. In the reduced outline
# they move west with the edge and keep their heights.
set east [list ring_clk ring_rst_n ring_in_valid ring_in_ready]
for {set b 0} {$b < 56} {incr b} {
  lappend east "ring_in_data\[$b\]"
}
lappend east ring_out_valid ring_out_ready
for {set b 0} {$b < 56} {incr b} {
  lappend east "ring_out_data\[$b\]"
}
for {set b 0} {$b < 6} {incr b} {
  lappend east "ring_node_id\[$b\]"
}
set pitch [expr {($geometry::slice_height - 4.0) / ([llength $east] - 1)}]
set i 0
foreach name $east {
  place_pin -pin_name $name -layer M4 -location [list $width [expr {$bottom + $i * $pitch}]] -force_to_die_boundary
  incr i
}
