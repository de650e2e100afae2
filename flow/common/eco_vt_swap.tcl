# Threshold swap ECO

# Move cells to a higher threshold flavour of the same footprint where the
# slow corner's setup slack allows. The cells are chosen and the result is
# checked in the open timer (eco_vt_find.tcl) on the layout that this stage
# exports, one corner and one mode a session as sign-off times them, since
# this tool's timer has read port paths up to 60 ps apart from sign-off's.
# The twins differ only in their implant layers, so the wiring stays as it
# is and the finish stage only has to write the new GDS.
source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
load_design eco_vt_input.odb 5_route.sdc
set block [ord::get_db_block]
set step $::env(ECO_VT_STEP)

proc export_layout {stem} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$stem.spef
  write_def $::env(RESULTS_DIR)/$stem.def
}

# Export the layout as it stands, with the views that the flow reads, for
# the open timer.
if {$step eq "export"} {
  set lefs [list $::env(TECH_LEF) $::env(SC_LEF)]
  if {[env_var_exists_and_non_empty ADDITIONAL_LEFS]} {
    lappend lefs {*}$::env(ADDITIONAL_LEFS)
  }
  set out [open $::env(RESULTS_DIR)/eco_vt_views.tcl w]
  puts $out [list set eco_views [dict create lefs $lefs SS $::env(SLOW_LIB_FILES) FF $::env(FAST_LIB_FILES)]]
  close $out
  export_layout eco_vt_input
  exit
}

# Give the outline and pin shapes of a master, to compare twins by.
proc footprint {master} {
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [$mterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
  return [lsort $shapes]
}

# Swap each listed cell for its twin. A name that is gone, or a twin that
# differs in outline or pins, stops the stage.
set list_file $::env(RESULTS_DIR)/eco_vt_swaps.txt
set in [open $list_file]
set swaps [split [string trim [read $in]] \n]
close $in

set classes {}
foreach entry $swaps {
  lassign $entry name new_name
  set inst [$block findInst $name]
  set new_master [[ord::get_db] findMaster $new_name]
  if {$inst eq "NULL" || $new_master eq "NULL"} {
    utl::error FLW 971 "$name or $new_name not found"
  }
  set old_master [$inst getMaster]
  if {[footprint $old_master] ne [footprint $new_master]} {
    utl::error FLW 972 "[$old_master getName] and $new_name differ in outline or pins"
  }
  regexp {_(SL|L|R)$} [$old_master getName] -> from
  regexp {_(SL|L|R)$} $new_name -> to
  if {[$old_master isSequential]} {
    set kind flops
  } else {
    set kind combinational
  }
  dict incr classes "$kind $from $to"
  $inst swapMaster $new_master
}

# Report the swaps by class.
utl::info FLW 973 "[llength $swaps] cells swapped"
foreach class [lsort [dict keys $classes]] {
  lassign $class kind from to
  utl::info FLW 974 [format "  %-14s %-2s to %-2s %6d" $kind $from $to [dict get $classes $class]]
}
check_placement

# Keep the swapped layout apart until the open timer has checked it.
write_db $::env(RESULTS_DIR)/eco_vt.odb
export_layout eco_vt_output
