# Clock slew ECO

source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Take the filler out, so that the new buffers find room.
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Find the leaf nets that carry SRAM clock pins. The SRAMs were hung on the
# register tree after it was built, so each such leaf buffer, sized for its
# registers alone, also drives two 25 fF macro pins, and the registers at the
# far end of its wire miss the clock-pin slew limit.
set leaf_pins [dict create]
foreach inst [$block getInsts] {
  if {[lsearch -exact $::env(CLOCK_LEAF_MACROS) [[$inst getMaster] getName]] < 0} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "CLOCK"} {
      continue
    }
    dict lappend leaf_pins [$net getName] $iterm
  }
}

# Give the SRAM pins of each leaf a buffer of their own, fed from the same
# net as the leaf buffer, so the SRAM stays clocked with its registers.
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]

# Relieved of the SRAM pins, the old leaf buffer would clock its registers
# up to 38 ps early at the slow corner, and the port paths were closed
# against their former arrival. A smaller buffer, RVT where it was a
# BUFx6f, keeps that arrival within about 10 ps at every corner.
set leaf_sizes {BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_R BUFx12f_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set touched {}
set added {}
dict for {leaf_name pins} $leaf_pins {
  set leaf [$block findNet $leaf_name]
  set leaf_buffer [net_driver $leaf]
  if {$leaf_buffer eq "NULL" || ![string match BUF* [[$leaf_buffer getMaster] getName]]} {
    utl::warn FLW 941 "$leaf_name is not driven by a clock buffer, left as it is"
    continue
  }
  set parent [[$leaf_buffer findITerm A] getNet]

  set name [string map {clkbuf_ clkbuf_macro_} [$leaf_buffer getName]]
  set buffer [odb::dbInst_create $block $buffer_master $name]
  set net [odb::dbNet_create $block [string map {clknet_ clknet_macro_} $leaf_name]]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $net
  }

  # Resize the leaf buffer for its registers alone.
  set old_master [[$leaf_buffer getMaster] getName]
  if {[dict exists $leaf_sizes $old_master]} {
    $leaf_buffer swapMaster [[ord::get_db] findMaster [dict get $leaf_sizes $old_master]]
    utl::info FLW 946 "[$leaf_buffer getName] $old_master -> [dict get $leaf_sizes $old_master]"
  }

  # Place it beside the SRAM pins, on the register side.
  set x 0
  set y 0
  foreach iterm $pins {
    set box [$iterm getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set x [expr {$x / [llength $pins] + [ord::microns_to_dbu 3.0]}]
  set y [expr {$y / [llength $pins]}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  lappend added $buffer
  lappend touched $leaf $parent $net
  utl::info FLW 942 "$name on [$parent getName] drives [llength $pins] SRAM clock pins of $leaf_name"
}
if {[llength $added] == 0} {
  utl::error FLW 943 "no SRAM clock pin shares a leaf net with registers"
}

# Swap the inverter ahead of the hold pad of occupancy[8] for its RVT twin,
# of the same outline. With the leaf resized, that port's hold at the fast
# corner came out 1 ps short, and its setup keeps about 20 ps.
foreach port_name {occupancy[8]} {
  if {[$block findBTerm $port_name] eq "NULL"} {
    continue
  }
  set pad [net_driver [[$block findBTerm $port_name] getNet]]
  set gate [net_driver [[$pad findITerm A] getNet]]
  set old_master [[$gate getMaster] getName]
  $gate swapMaster [[ord::get_db] findMaster [string map {_75t_L _75t_R} $old_master]]
  utl::info FLW 947 "[$gate getName] ahead of $port_name: $old_master -> [[$gate getMaster] getName]"
}

# Legalise the new buffers alone: lock every other cell meanwhile.
set held {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement
foreach buffer $added {
  lassign [$buffer getLocation] x y
  utl::info FLW 944 "[$buffer getName] at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"
}

# Route the touched nets again.
foreach net [lsort -unique $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

set route_args {}
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route -output_drc $::env(REPORTS_DIR)/eco_clock_slew_drc.rpt -verbose 1 {*}$route_args

# Stop on any router violation left.
set violations 0
if {[file exists $::env(REPORTS_DIR)/eco_clock_slew_drc.rpt]} {
  set report [open $::env(REPORTS_DIR)/eco_clock_slew_drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $report]]
  close $report
}
if {$violations > 0} {
  utl::error FLW 945 "$violations router violations after the ECO"
}

# Fill and connect the supplies as the flow does.
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# Hand the layout to the finish stage as its filled database.
write_db $::env(RESULTS_DIR)/6_1_fill.odb
