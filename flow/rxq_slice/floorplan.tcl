# Slice macro placement

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set core_height [ord::dbu_to_microns [$core dy]]

# Find the queue SRAMs; macro m holds queues 2m and 2m+1.
set rams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend rams [$inst getName]
  }
}
set rams [lsort -dictionary $rams]
if {[llength $rams] != 4} {
  utl::error FLW 901 "expected 4 queue SRAMs, found [llength $rams]"
}

# Stack the SRAMs along the west edge of the core with equal gaps, macro 0
# to the south. MY turns their pins east, toward the queue logic, and y on
# the M4 pitch puts those pins on tracks.
set ram_height [ord::dbu_to_microns [[[$block findInst [lindex $rams 0]] getMaster] getHeight]]
set gap [expr {($core_height - 4 * $ram_height) / 4}]
set m 0
foreach name $rams {
  set y [expr {$core_y + $gap / 2 + $m * ($ram_height + $gap)}]
  set y [expr {0.048 * round($y / 0.048)}]
  place_macro -macro_name $name -location [list $core_x $y] -orientation MY -exact
  [$block findInst $name] setPlacementStatus FIRM
  incr m
}
