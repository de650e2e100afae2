# Top at 800 ps, functional mode

# core clock, 319 ps short of the specification's period
set core_period 800
create_clock -name clk -period $core_period [get_ports clk]

# ring clock
set ring_period 10000
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

# uncertainty
set_clock_uncertainty -setup 34 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk ring_clk}]

set_case_analysis 0 [get_ports scan_en]

# port budgets, derates and crossings of the functional mode
source constraints/derates.sdc
source constraints/rxq_ports.sdc
source constraints/rxq_crossings.sdc
