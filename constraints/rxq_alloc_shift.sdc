# Steal allocator, scan shift mode

# core clock at the tester's rate
set core_period 10000
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 34 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Hold scan_en high, which shifts every chain and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

# shared parts
set constraints [file dirname [info script]]
source [file join $constraints derates.sdc]
source [file join $constraints rxq_alloc_ports.sdc]
