# Dykhtau-RXQ top, layout flow

# The flow times a copy of this file, so the shared parts are taken from
# the project folder when they are not beside it.
set constraints [file dirname [info script]]
if {![file exists [file join $constraints derates.sdc]] && [info exists ::env(PROJECT_DIR)]} {
  set constraints [file join $::env(PROJECT_DIR) constraints]
}

# core clock
set core_period 1119
create_clock -name clk -period $core_period [get_ports clk]

# ring clock
set ring_period 10000
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

# uncertainty
set_clock_uncertainty -setup 34 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk ring_clk}]

source [file join $constraints derates.sdc]
source [file join $constraints layout_outputs.sdc]
with_outputs_as_signoff {source [file join $constraints rxq_ports.sdc]}
source [file join $constraints rxq_crossings.sdc]

# Leave scan_en free in the layout flow, so that shift paths get their hold
# repair as well. The sign-off modes hold it by case analysis.
set_input_delay {*}$core_edge -max [expr {0.4 * $core_period}] [get_ports scan_en]
set_input_delay {*}$core_edge -min 0 [get_ports scan_en]

# Give the inputs that end at the top's own registers, ingress and the scan
# inputs of the top's chains, 20 ps more hold in the layout flow. Flat
# timing takes the clock's mean arrival over the partitions' registers too,
# which lands 10 to 15 ps at FF ahead of the reference that the top's own
# timing picks from its registers, and these inputs reach their first flop
# through little more than hold pads.
set_input_delay {*}$core_edge -min -20 [get_ports {rx_valid rx_data[*] scan_in[36] scan_in[37] scan_in[38]}]
