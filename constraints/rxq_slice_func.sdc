# Queue slice, functional mode

# core clock
set core_period 1119
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 34 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Hold scan_en low: it is a static test input that only the shift mode
# raises.
set_case_analysis 0 [get_ports scan_en]

# shared parts
set constraints [file dirname [info script]]
source [file join $constraints derates.sdc]
source [file join $constraints queue_ram.sdc]
source [file join $constraints rxq_slice_ports.sdc]
