# Asynchronous inputs and clock crossings

# Bound each reset pin to one period of its domain, so that its first
# synchroniser flop sees the edge at the next clock; hold is meaningless on
# an asynchronous pin.
set_max_delay -ignore_clock_latency 1119 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency 10000 -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# The ring node reaches the core registers by a four-phase request and
# acknowledge with held data. Bound every path between the two clocks to one
# core period, which is less than the two edges that each synchroniser takes,
# so held data has settled before its request is seen; hold between
# unrelated clocks is meaningless.
set_max_delay -ignore_clock_latency 1119 -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 1119 -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
