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
# Slice s holds chains 4s to 4s+3, the allocator the next ones, and the
# top's own chains, numbered in SCAN_CHAINS, come last.
proc partition_chains {inst_name} {
  set count 0
  while {[[[ord::get_db_block] findInst $inst_name] findITerm "scan_in\[$count\]"] ne "NULL"} {
    incr count
  }
  return $count
}

set chain 0
foreach inst_name {u_slice0 u_slice1 u_slice2 u_slice3 u_alloc} {
  for {set k 0} {$k < [partition_chains $inst_name]} {incr k} {
    foreach dir {in out} {
      lassign [partition_pin $inst_name "scan_$dir\[$k\]"] x layer
      place_pin -pin_name "scan_$dir\[$chain\]" -layer $layer -location [list $x 0] -force_to_die_boundary
    }
    incr chain
  }
}
foreach name {clk rst_n scan_en} {
  lassign [partition_pin u_alloc $name] x layer
  place_pin -pin_name $name -layer $layer -location [list $x 0] -force_to_die_boundary
}

# Put the top's own chains under its columns. The stitch gives the chains
# of a domain to its stripes west to east, and most of the top's clk flops
# (the steering table and the CSR counters) sit in the east column, so the
# first clk chain starts under the steering logic and the others, with the
# ring chain, under the east column, short of the strip.
set clock_chains [dict get $::env(SCAN_CHAINS) clk]
set x 2.0
foreach dir {in out} {
  place_pin -pin_name "scan_$dir\[[lindex $clock_chains 0]\]" -layer M3 -location [list $x 0] -force_to_die_boundary
  set x [expr {$x + 2.0}]
}
set x [expr {$geometry::reduced_width - 24.0}]
foreach chain [concat [lrange $clock_chains 1 end] [dict get $::env(SCAN_CHAINS) ring_clk]] {
  foreach dir {in out} {
    place_pin -pin_name "scan_$dir\[$chain\]" -layer M3 -location [list $x 0] -force_to_die_boundary
    set x [expr {$x + 2.0}]
  }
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
