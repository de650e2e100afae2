# Queue slice port budgets

set port_load 2
source [file join [file dirname [info script]] drivers.sdc]
source [file join [file dirname [info script]] partition_budgets.sdc]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]

# reset and enqueue from the steering unit
set from_steering [get_ports {rst_n enq_wake enq_valid enq_queue[*] enq_data[*]}]
set_input_delay {*}$core_edge -max $registered_input $from_steering
set_input_delay {*}$core_edge -min -$hold_margin $from_steering
set_output_delay {*}$core_edge -max $registered_output [get_ports {enq_space[*]}]
set_output_delay {*}$core_edge -min -$hold_margin [get_ports {enq_space[*]}]

# pops, credits and grant wake from the allocator
set from_allocator [get_ports {pop[*] home_credit[*] grant_wake}]
set_input_delay {*}$core_edge -max $registered_input $from_allocator
set_input_delay {*}$core_edge -min -$hold_margin $from_allocator

# grant, resolved in the cycle it arrives
set grant [get_ports {grant_valid grant_queue[*] grant_thief[*]}]
set_input_delay {*}$core_edge -max $grant_input $grant
set_input_delay {*}$core_edge -min -$hold_margin $grant

# lane, occupancy and grant results to the allocator
set to_allocator [get_ports {result_valid result_hit result_count[*] steal_room occupancy[*] busy lane_valid lane_core[*] lane_stolen lane_data[*]}]
set_output_delay {*}$core_edge -max $registered_output $to_allocator
set_output_delay {*}$core_edge -min -$hold_margin $to_allocator

# scan chains
set_input_delay {*}$core_edge -max [expr {0.4 * $core_period}] [get_ports {scan_in[*]}]
set_input_delay {*}$core_edge -min -$hold_margin [get_ports {scan_in[*]}]
set_output_delay {*}$core_edge -max [expr {0.4 * $core_period}] [get_ports {scan_out[*]}]
set_output_delay {*}$core_edge -min -$hold_margin [get_ports {scan_out[*]}]
