# Steal allocator port budgets

set port_load 2
source [file join [file dirname [info script]] drivers.sdc]
source [file join [file dirname [info script]] partition_budgets.sdc]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]

# The core ports pass straight through the top to the pins above, so they
# keep the top's budgets plus the 70 ps of skew and OCV between the top's
# registers and the allocator's.
set core_inputs [get_ports {core_ready[*] core_pop[*] core_steal[*]}]
set_input_delay {*}$core_edge -max 570 $core_inputs
set_input_delay {*}$core_edge -min -$hold_margin $core_inputs
set core_outputs [get_ports {core_valid[*] core_data[*]}]
set_output_delay {*}$core_edge -max 630 $core_outputs
set_output_delay {*}$core_edge -min -$hold_margin $core_outputs

# reset from the top, lanes, occupancy and grant results from the slices
set from_slices [get_ports {rst_n lane_valid[*] lane_core[*] lane_stolen[*] lane_data[*] occupancy[*] steal_room[*] busy[*] result_valid[*] result_hit[*] result_count[*]}]
set_input_delay {*}$core_edge -max $registered_input $from_slices
set_input_delay {*}$core_edge -min -$hold_margin $from_slices

# pops, credits and grant wakes to the slices, steal reports to the top
set reports [get_ports {pop[*] home_credit[*] grant_wake[*] pop_drop[*] steal_hit_valid steal_hit_core[*] steal_hit_count[*]}]
set_output_delay {*}$core_edge -max $registered_output $reports
set_output_delay {*}$core_edge -min -$hold_margin $reports

# grant, which the slice resolves in the cycle it arrives
set grant [get_ports {grant_valid[*] grant_queue[*] grant_thief[*]}]
set_output_delay {*}$core_edge -max $grant_output $grant
set_output_delay {*}$core_edge -min -$hold_margin $grant

# scan chains
# The top's scan ports reach these pins through a port buffer and about
# 160 um of channel, which take up to 150 ps at the slow corner and more
# than the 55 ps hold margin at the fast one. Budget the pins from that path,
# so that the allocator pads no hold that the top already has.
set scan_channel 150
set_input_delay {*}$core_edge -max [expr {0.4 * $core_period + $scan_channel}] [get_ports {scan_in[*]}]
set_input_delay {*}$core_edge -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_edge -max [expr {0.4 * $core_period + $scan_channel}] [get_ports {scan_out[*]}]
set_output_delay {*}$core_edge -min -$hold_margin [get_ports {scan_out[*]}]
