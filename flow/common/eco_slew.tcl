# Signal slew ECO

# The layout's repair meets the slew limit on estimated wires, and a few
# long nets of the routed top come out over it: in release 1.1 the
# allocator's report output pop_drop[4] reached 325 ps at SS against the
# 320 ps limit in sign-off. Buffer every signal net whose routed wires, as
# this timer extracts them, leave a pin above ECO_SLEW_LIMIT (ps), which
# keeps a margin for sign-off's own extraction, then legalise the buffers
# and route what changed.
source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]
if {[file exists $::env(FLOW_DIR)/$::env(DESIGN_NAME)/upper_layers.tcl]} {
  source $::env(FLOW_DIR)/$::env(DESIGN_NAME)/upper_layers.tcl
}
set limit $::env(ECO_SLEW_LIMIT)
set buffer_cell $::env(ECO_SLEW_BUFFER)

extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
set_propagated_clock [all_clocks]

# Find the signal nets with a pin over the limit (ps), at any corner.
set_max_transition $limit [current_design]
with_output_to_variable text {report_check_types -max_slew -violators -digits 1}
set over {}
foreach line [split $text "\n"] {
  if {![regexp {^\s*(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+\(VIOLATED\)} $line -> pin_name pin_limit slew slack]} {
    continue
  }
  set net [get_nets -quiet -of_objects [get_pins -quiet $pin_name]]
  if {$net eq ""} {
    set net [get_nets -quiet -of_objects [get_ports -quiet $pin_name]]
  }
  if {$net eq ""} {
    utl::error FLW 955 "no net at $pin_name, over the slew limit"
  }
  set db_net [$block findNet [get_full_name $net]]
  if {[$db_net getSigType] ne "SIGNAL"} {
    continue
  }
  dict set over [get_full_name $net] $slew
}
set over [lmap {name slew} $over {list $name $slew}]
utl::info FLW 956 "[llength $over] signal nets over $limit ps of slew"
if {![llength $over]} {
  file copy -force $::env(RESULTS_DIR)/5_route.odb $::env(RESULTS_DIR)/6_1_fill.odb
  exit
}

# Centre of the pin that drives a net, a cell's or a port's.
proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set box [$iterm getBBox]
      return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
  utl::error FLW 960 "no driver on [$net getName]"
}

# Take the filler out, so that the buffers find room, and buffer each net
# at its driver.
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental
set touched {}
foreach entry $over {
  lassign $entry name slew
  utl::info FLW 957 "$name: $slew ps, buffered"
  lappend touched $name
  set location [driver_location [$block findNet $name]]
  insert_buffer -buffer_cell $buffer_cell -net [get_nets $name] -location $location \
    -buffer_name eco_slew -net_name eco_slew_net
}
set added {}
foreach inst [$block getInsts] {
  if {[string match eco_slew* [$inst getName]]} {
    lappend added $inst
  }
}

# Legalise the buffers alone: lock every other cell meanwhile.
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
global_connect

# Route the nets of the buffers again.
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend touched [$net getName]
    }
  }
}
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

set route_args {}
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route -output_drc $::env(REPORTS_DIR)/eco_slew_drc.rpt -verbose 1 {*}$route_args

# Stop on any router violation left.
set violations 0
if {[file exists $::env(REPORTS_DIR)/eco_slew_drc.rpt]} {
  set drc [open $::env(REPORTS_DIR)/eco_slew_drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $drc]]
  close $drc
}
if {$violations > 0} {
  utl::error FLW 958 "$violations router violations after the ECO"
}

# Time the result on the new wires.
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
with_output_to_variable text {report_check_types -max_slew -violators -digits 1}
set left [lsearch -all -inline -regexp [split $text "\n"] {\(VIOLATED\)}]
utl::info FLW 959 "[llength $left] pins over $limit ps of slew after the ECO[expr {[llength $left] ? ": [join [lmap line $left {lindex $line 0}] {, }]" : ""}]"

# Fill and connect the supplies as the flow does, and hand the layout to
# the finish stage as its filled database.
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $::env(RESULTS_DIR)/6_1_fill.odb
