# Placement repair and record

# Repair setup once more on the legal placement, where wires are known
# better than after global placement, and legalise the changes.
source $::env(FLOW_DIR)/common/placement_repair.tcl

# Remove the gates that the repair left driving nothing, until none is
# left. One such inverter on the top had no wire on its output, which the
# idle-power check counts as a driver without parasitics. The spares stay.
set block [ord::get_db_block]
set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$inst isDoNotTouch] || [string match spare_* [$inst getName]]
        || [regexp {^(SDFH|DFFH|ICG|TIE|DLL)} [$master getName]]} {
      continue
    }
    set outputs {}
    set loaded 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set net [$iterm getNet]
      lappend outputs $net
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
        set loaded 1
      }
    }
    if {[llength $outputs] && !$loaded} {
      odb::dbInst_destroy $inst
      foreach net $outputs {
        if {$net ne "NULL"} {
          odb::dbNet_destroy $net
        }
      }
      incr removed
      set found 1
    }
  }
}
utl::info FLW 948 "$removed gates that drove nothing removed"

detailed_placement
check_placement

set core_area [expr {[ord::dbu_to_microns [[$block getCoreArea] dx]] * [ord::dbu_to_microns [[$block getCoreArea] dy]]}]

# Add up cells, taps and macros over the core, leaving out fill.
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}

estimate_parasitics -placement
set figures [dict create \
  cells $cells \
  cell_area_um2 [format %.1f $cell_area] \
  macro_area_um2 [format %.1f $macro_area] \
  core_area_um2 [format %.1f $core_area] \
  utilisation_pct [format %.1f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]] \
  setup_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] \
  setup_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] \
  hold_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]]

set out [open $::env(REPORTS_DIR)/placed_figures.txt w]
dict for {key value} $figures {
  puts $out "$key $value"
  puts "$key $value"
}
close $out

write_def $::env(RESULTS_DIR)/3_place.def
