# Partition views

source $::env(SCRIPTS_DIR)/load.tcl

# Time the layout with the level's own constraints, without the port
# drivers, since the timing model would count a driver into every arc, and
# against the built tree.
set ::env(RXQ_VIEW_SDC) 1
set ::clock_tree_built 1
load_design $::env(PARTITION_STAGE).odb 1_2_yosys.sdc

# Take the extracted parasitics of the final layout, or estimates on an
# earlier stage.
set spef $::env(RESULTS_DIR)/$::env(PARTITION_STAGE).spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# Write the timing model of the one corner loaded, then the abstract.
set corner [lindex $::env(CORNERS) 0]
write_timing_model -scene $corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef

# Write the mean clock latency of the registers behind the clock pin, by
# slew on the pin, beside the model. The model's clock tree arcs give only
# the earliest and the latest register, and the middle of the two lies 0.6
# to 9 ps above the mean of a lopsided tree, which is what the top's clock
# balance aims. Clock gates and SRAMs are no registers here, as in the
# flat skew check.
set block [ord::get_db_block]
set registers {}
foreach pin [all_registers -rise_clock clk -clock_pins] {
  set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  lappend registers $pin
}
set slews {0 5 10 20 40 80 160 320}
set latencies {}
foreach slew $slews {
  set_input_transition $slew [get_ports clk]
  set sum 0.0
  foreach pin $registers {
    set sum [expr {$sum + [get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]}]
  }
  lappend latencies [format %.3f [expr {$sum / (2.0 * [llength $registers])}]]
}
set channel [open $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.clock w]
puts $channel "# mean rising clock latency of [llength $registers] registers from pin clk, ps, by slew on the pin"
puts $channel "slew [join $slews ,]"
puts $channel "latency [join $latencies ,]"
close $channel
