# Top-level port budgets

set port_load 4
source [file join [file dirname [info script]] drivers.sdc]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set ring_edge [at_mean_arrival ring_clk]

# ingress from the reassembly block
set_input_delay {*}$core_edge -max 450 [get_ports {rx_valid rx_data[*]}]
set_input_delay {*}$core_edge -min 0 [get_ports {rx_valid rx_data[*]}]
set_output_delay {*}$core_edge -max 450 [get_ports rx_ready]
set_output_delay {*}$core_edge -min 0 [get_ports rx_ready]

# core ports across the channel to the host DMA
set_input_delay {*}$core_edge -max 500 [get_ports {core_ready[*] core_pop[*] core_steal[*]}]
set_input_delay {*}$core_edge -min 0 [get_ports {core_ready[*] core_pop[*] core_steal[*]}]
set_output_delay {*}$core_edge -max 560 [get_ports {core_valid[*] core_data[*]}]
set_output_delay {*}$core_edge -min 0 [get_ports {core_valid[*] core_data[*]}]

# register ring
set_input_delay {*}$ring_edge -max 4000 [get_ports {ring_in_valid ring_in_data[*] ring_out_ready ring_node_id[*]}]
set_input_delay {*}$ring_edge -min 0 [get_ports {ring_in_valid ring_in_data[*] ring_out_ready ring_node_id[*]}]
set_output_delay {*}$ring_edge -max 4000 [get_ports {ring_in_ready ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_edge -min 0 [get_ports {ring_in_ready ring_out_valid ring_out_data[*]}]

# scan chains, 0 to 38 on clk and 39 on ring_clk
set ring_scan_in [get_ports {scan_in[39]}]
set core_scan_in [delete_from_list [get_ports {scan_in[*]}] $ring_scan_in]
set ring_scan_out [get_ports {scan_out[39]}]
set core_scan_out [delete_from_list [get_ports {scan_out[*]}] $ring_scan_out]
set_input_delay {*}$core_edge -max [expr {0.4 * $core_period}] $core_scan_in
set_input_delay {*}$core_edge -min 0 $core_scan_in
set_output_delay {*}$core_edge -max [expr {0.4 * $core_period}] $core_scan_out
set_output_delay {*}$core_edge -min 0 $core_scan_out
set_input_delay {*}$ring_edge -max [expr {0.4 * $ring_period}] $ring_scan_in
set_input_delay {*}$ring_edge -min 0 $ring_scan_in
set_output_delay {*}$ring_edge -max [expr {0.4 * $ring_period}] $ring_scan_out
set_output_delay {*}$ring_edge -min 0 $ring_scan_out
