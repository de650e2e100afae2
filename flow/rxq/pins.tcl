# Top pins

# Every top pin stands where release 1.0 put it, so that nothing changes for
# the neighbours: each outline's pins are read from its pin file of release
# 1.0 (pins_base.csv, pins_reduced.csv). There, each core pin stands straight
# above the allocator pin that it feeds, each partition's scan chains lie
# under the partition, the clock, reset and scan enable under the
# allocator's pins in the middle channel, the ingress pins along the west
# edge beside the steering column and the ring pins in their order on the
# east edge. The supply pins of the mesh are the power grid's and are not
# placed here.

set block [ord::get_db_block]
set width [ord::dbu_to_microns [[$block getDieArea] dx]]
set height [ord::dbu_to_microns [[$block getDieArea] dy]]

set outline [expr {[info exists ::env(TOP_OUTLINE)] ? $::env(TOP_OUTLINE) : "base"}]
set path $::env(FLOW_DIR)/rxq/pins_$outline.csv
if {![file exists $path]} {
  utl::error FLW 990 "no pin file $path for the $outline outline"
}
set channel [open $path]
set lines [split [string trim [read $channel]] "\n"]
close $channel

set placed 0
set header ""
foreach line $lines {
  if {[string match "#*" $line]} {
    if {[regexp {die\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]} {
      if {abs($x1 - $width) > 0.0005 || abs($y1 - $height) > 0.0005} {
        utl::error FLW 991 "pin file $path is for a die of $x1 x $y1 um, not $width x $height um"
      }
    }
    continue
  }
  if {$header eq ""} {
    set header [split $line ,]
    if {$header ne {pin direction layer x_um y_um width_um length_um edge}} {
      utl::error FLW 992 "pin file $path has the columns $header"
    }
    continue
  }
  lassign [split $line ,] name direction layer x y pin_width length edge
  switch $edge {
    north { set location [list $x $height] }
    south { set location [list $x 0] }
    west  { set location [list 0 $y] }
    east  { set location [list $width $y] }
    area  { continue }
    default { utl::error FLW 993 "pin $name in $path is on no edge: $edge" }
  }
  if {[$block findBTerm $name] eq "NULL"} {
    utl::error FLW 994 "pin $name of $path is not a port of the top"
  }
  place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
  incr placed
}
set ports [llength [lsearch -all -inline -not -regexp [lmap b [$block getBTerms] {$b getName}] {^(VDD|VSS)$}]]
if {$placed != $ports} {
  utl::error FLW 995 "placed $placed pins from $path, but the top has $ports signal ports"
}
utl::info FLW 996 "placed $placed pins from $path"
