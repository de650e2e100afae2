# Hold ECO

# The flow's repair times both corners in one session, and this timer read
# the fast corner's port paths up to 48 ps short of hold where sign-off,
# one corner a session in the open timer, found 12 ps. So the ends are
# found in the open timer instead (eco_hold_find.tcl) on the routed layout
# that this stage exports, and this stage then pads each one where the slow
# corner's setup slack covers the pad, routes the touched nets again and
# fills. Each run starts again from the routed database.
source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
load_design 5_route.odb 1_2_yosys.sdc
set block [ord::get_db_block]
set step $::env(ECO_HOLD_STEP)
set list_file $::env(RESULTS_DIR)/eco_hold_ends.txt

# Export the routed layout and its extracted wires for the open timer.
if {$step eq "export"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/eco_hold_input.spef
  write_def $::env(RESULTS_DIR)/eco_hold_input.def
  exit
}

# Pad each listed end with the smallest hold cell that covers its miss, or
# a chain of the largest, where the setup slack at the slow corner covers
# the pads and keeps 10 ps. Each cell's delay at a light load, at the fast
# and the slow corner, is read from the library.
set hold_aim 6.0
set setup_keep 10.0
set pad_cells {
  HB1xp67_ASAP7_75t_R 12.0 27.0
  HB2xp67_ASAP7_75t_R 19.0 41.0
  HB3xp67_ASAP7_75t_R 26.0 56.0
  HB4xp67_ASAP7_75t_R 34.0 71.0
}
set hold_cells [get_lib_cells [lmap {cell fast slow} $pad_cells {string cat */ $cell}]]
unset_dont_use $hold_cells

remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

set report [open $list_file]
set ends [split [string trim [read $report]] "\n"]
close $report
set touched {}

# Put a buffer back at every port whose net meets logic: the placement's
# repair rebuilt the logic behind a few ports and took their port buffers
# into it, while the port budgets assume that a port drives one small
# buffer, or is driven by one. Those ports' paths were the tight ones, so
# the buffer is a fast one (an RVT BUFx2 left result_count[10] 4.6 ps
# short of setup at SS), and it stands at the pin: away from it, the wire
# between gave the pin 25 fF in the timing view, more than a slice's
# output may drive.
set port_cell BUFx4_ASAP7_75t_L
set ports_mended {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set net [get_nets -quiet -of_objects $port]
  if {$net eq "" || $name in {clk VDD VSS}} {
    continue
  }
  set logic 0
  foreach pin [get_pins -quiet -of_objects $net] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {![regexp {^(BUF|HB|INV|TIE)} $cell]} {
      set logic 1
    }
  }
  if {$logic} {
    lappend touched [get_full_name $net]
    set box [[$block findBTerm $name] getBBox]
    set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    insert_buffer -buffer_cell $port_cell -net $net -location $location -buffer_name eco_port -net_name eco_port_net
    lappend ports_mended $name
  }
}
utl::info FLW 961 "[llength $ports_mended] ports given a buffer again[expr {[llength $ports_mended] ? ": [join $ports_mended {, }]" : ""}]"

# Give an output a second buffer at its pin where its port buffer stands
# far from it. The report outputs leave at the east end of the south edge,
# up to 185 um from their buffers, and the wire between made the edge at
# the pin 260 ps or more in the timing view, which the top's wire then took
# over the slew limit.
set far_limit 100.0
set far_cell BUFx4_ASAP7_75t_R
set ports_far {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getIoType] ne "OUTPUT" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set box [$bterm getBBox]
  set pin_x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set pin_y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getBBox]
    set distance [expr {abs([ord::dbu_to_microns [$driver xMin]] - $pin_x) + abs([ord::dbu_to_microns [$driver yMin]] - $pin_y)}]
    if {$distance > $far_limit} {
      lappend touched [$net getName]
      insert_buffer -buffer_cell $far_cell -net [get_nets [$net getName]] -location [list $pin_x $pin_y] \
        -buffer_name eco_port -net_name eco_port_net
      lappend ports_far [$bterm getName]
    }
  }
}
utl::info FLW 962 "[llength $ports_far] outputs given a buffer at the pin[expr {[llength $ports_far] ? ": [join $ports_far {, }]" : ""}]"

set skipped 0
foreach entry $ends {
  if {$entry eq ""} {
    continue
  }
  lassign $entry name kind slack room
  set need [expr {$hold_aim - $slack}]
  set chain {}
  foreach {cell fast slow} $pad_cells {
    if {$fast >= $need} {
      set chain [list $cell]
      set cost $slow
      break
    }
  }
  if {![llength $chain]} {
    set count [expr {int(ceil($need / $fast))}]
    set chain [lrepeat $count $cell]
    set cost [expr {$count * $slow}]
  }
  if {$room < $cost + $setup_keep} {
    utl::warn FLW 952 "$name: hold $slack ps needs [join $chain {, }], but setup keeps only [format %.1f $room] ps"
    incr skipped
    continue
  }
  if {$kind eq "port"} {
    lappend touched [get_full_name [get_nets -of_objects [get_ports $name]]]
  } else {
    lappend touched [get_full_name [get_nets -of_objects [get_pins $name]]]
  }
  foreach cell $chain {
    if {$kind eq "port"} {
      insert_buffer -buffer_cell $cell -net [get_nets -of_objects [get_ports $name]] -buffer_name eco_hold -net_name eco_hold_net
    } else {
      insert_buffer -buffer_cell $cell -load_pins [get_pins $name] -buffer_name eco_hold -net_name eco_hold_net
    }
  }
}
set_dont_use $hold_cells

set added {}
foreach inst [$block getInsts] {
  if {[string match eco_hold* [$inst getName]] || [string match eco_port* [$inst getName]]} {
    lappend added $inst
  }
}
utl::info FLW 953 "[llength $added] hold pads on [llength [lsort -unique $touched]] nets, $skipped ends left for want of setup slack"

# Legalise the pads alone: lock every other cell meanwhile.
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

# Route the nets of the pads again.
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
detailed_route -output_drc $::env(REPORTS_DIR)/eco_hold_drc.rpt -verbose 1 {*}$route_args

# Stop on any router violation left.
set violations 0
if {[file exists $::env(REPORTS_DIR)/eco_hold_drc.rpt]} {
  set drc [open $::env(REPORTS_DIR)/eco_hold_drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $drc]]
  close $drc
}
if {$violations > 0} {
  utl::error FLW 954 "$violations router violations after the ECO"
}

# Fill and connect the supplies as the flow does.
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# Hand the layout to the finish stage as its filled database.
write_db $::env(RESULTS_DIR)/6_1_fill.odb
