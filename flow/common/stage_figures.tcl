# Stage figures

# Write setup and hold at each corner, cell area and utilisation of the
# stage named by figures_stage to the reports folder.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}

set out [open $::env(REPORTS_DIR)/${figures_stage}_figures.txt w]
set figures [list \
  cell_area_um2 [format %.1f $cell_area] \
  utilisation_pct [format %.1f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]]
foreach scene [sta::scenes] {
  set name [$scene name]
  foreach {side label} {max setup min hold} {
    lappend figures ${label}_wns_${name}_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]]
    lappend figures ${label}_tns_${name}_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
  }
}
foreach {key value} $figures {
  puts $out "$key $value"
  puts "$figures_stage $key $value"
}
close $out
