# Spare-cell inventory

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# Write orientations as DEF names them.
set def_orient {R0 N MX FS R180 S MY FN R90 W MXR90 FW R270 E MYR90 FE}
set lines {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^spare_(\d{3})_} $name -> island]} {
    continue
  }
  lassign [$inst getLocation] x y
  lappend lines [format "%s,%s,%.3f,%.3f,%s,%s,spare_%s_tie" $name [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [dict get $def_orient [$inst getOrient]] $island $island]
}
set out [open $::env(RESULTS_DIR)/spares.csv w]
puts $out "# Spare cells of $::env(DESIGN_NAME) ($::env(FLOW_VARIANT) outline), written by flow/common/spare_inventory.tcl from the final layout"
puts $out "instance,cell,x_um,y_um,orientation,island,tie_cell"
foreach line [lsort $lines] {
  puts $out $line
}
close $out
utl::info FLW 1016 "spare inventory: [llength $lines] cells in $::env(RESULTS_DIR)/spares.csv"
