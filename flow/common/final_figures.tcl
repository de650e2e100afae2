# Final figures at each corner

# Read the extracted parasitics for each corner on its own, since one read
# for all of them leaves the fast corner's hold a few picoseconds off.
foreach scene [sta::scenes] {
  read_spef -corner [$scene name] $::env(RESULTS_DIR)/6_final.spef
}

set figures_stage final
source $::env(FLOW_DIR)/common/stage_figures.tcl

# Keep the worst paths and the skew of each corner.
foreach scene [sta::scenes] {
  set name [$scene name]
  report_checks -path_delay max -scene $name -fields {capacitance slew fanout} > $::env(REPORTS_DIR)/final_setup_$name.rpt
  report_checks -path_delay min -scene $name -fields {capacitance slew fanout} > $::env(REPORTS_DIR)/final_hold_$name.rpt
}
report_clock_skew > $::env(REPORTS_DIR)/final_skew.rpt
report_clock_skew -hold >> $::env(REPORTS_DIR)/final_skew.rpt

# The spare cells' inventory
source $::env(FLOW_DIR)/common/spare_inventory.tcl
