# Dykhtau-RXQ top, functional mode

# core clock
set core_period 1119
create_clock -name clk -period $core_period [get_ports clk]

# ring clock
set ring_period 10000
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

# uncertainty
set_clock_uncertainty -setup 34 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk ring_clk}]

# Hold scan_en low: it is a static test input that only the shift mode
# raises.
set_case_analysis 0 [get_ports scan_en]

# shared parts
set constraints [file dirname [info script]]
source [file join $constraints derates.sdc]
source [file join $constraints rxq_ports.sdc]
source [file join $constraints rxq_crossings.sdc]
