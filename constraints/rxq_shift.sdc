# Dykhtau-RXQ top, scan shift mode

# both clocks at the tester's rate
set core_period 10000
create_clock -name clk -period $core_period [get_ports clk]
set ring_period 10000
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

# uncertainty
set_clock_uncertainty -setup 34 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk ring_clk}]

# Hold scan_en high, which shifts every chain and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

# shared parts
set constraints [file dirname [info script]]
source [file join $constraints derates.sdc]
source [file join $constraints rxq_ports.sdc]
source [file join $constraints rxq_crossings.sdc]
