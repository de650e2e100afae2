# Steal allocator, layout flow

# The flow times a copy of this file, so the shared parts are taken from
# the project folder when they are not beside it.
set constraints [file dirname [info script]]
if {![file exists [file join $constraints derates.sdc]] && [info exists ::env(PROJECT_DIR)]} {
  set constraints [file join $::env(PROJECT_DIR) constraints]
}

# core clock
set core_period 1119
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 34 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

source [file join $constraints derates.sdc]
source [file join $constraints layout_outputs.sdc]
with_outputs_as_signoff {source [file join $constraints rxq_alloc_ports.sdc]}

# Leave scan_en free in the layout flow, so that shift paths get their hold
# repair as well. The sign-off modes hold it by case analysis.
set_input_delay {*}$core_edge -max [expr {0.4 * $core_period}] [get_ports scan_en]
set_input_delay {*}$core_edge -min 0 [get_ports scan_en]
