# kit figures and the port-budget helper
if {![info exists ::KIT]} { set ::KIT $::env(KIT) }
source [file join [file dirname [info script]] $::KIT.tcl]
source /opt/signoff/sdc.tcl

# compute clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup $clk_setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks clk]

# fabric clock
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup $hclk_setup_uncertainty [get_clocks hclk]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks hclk]

# propagated once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# scan_mode is static and 0 in functional operation
set_case_analysis 0 [get_ports scan_mode]
# scan_en is 0 in functional operation
set_case_analysis 0 [get_ports scan_en]

# drive and load
set_driving_cell -lib_cell $driver_cell -pin $driver_pin [all_inputs]
set_load $port_load [all_outputs]

set compute [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# converter samples
set_input_delay {*}$compute -max [expr {0.35 * $clk_period}] [get_ports {rx_valid rx_data*}]
set_input_delay {*}$compute -min 0 [get_ports {rx_valid rx_data*}]

# reference pass-through
set_input_delay {*}$compute -max [expr {0.50 * $clk_period}] [get_ports ref_in_*]
set_input_delay {*}$compute -min 0 [get_ports ref_in_*]
set_output_delay {*}$compute -max [expr {0.50 * $clk_period}] [get_ports ref_out_*]
set_output_delay {*}$compute -min 0 [get_ports ref_out_*]

# fft output
set_output_delay {*}$compute -max [expr {0.45 * $clk_period}] [get_ports fft_*]
set_output_delay {*}$compute -min 0 [get_ports fft_*]

# ahb-lite and the fabric reset
set fabric_inputs [get_ports {ahb_sel ahb_addr* ahb_trans* ahb_write ahb_size* ahb_wdata* ahb_ready hresetn}]
set_input_delay {*}$fabric -max [expr {0.55 * $hclk_period}] $fabric_inputs
set_input_delay {*}$fabric -min 0 $fabric_inputs
set_output_delay {*}$fabric -max [expr {0.55 * $hclk_period}] [get_ports {ahb_rdata* ahb_readyout ahb_resp}]
set_output_delay {*}$fabric -min 0 [get_ports {ahb_rdata* ahb_readyout ahb_resp}]

# scan ports, chain 7 on hclk and the others on clk
set compute_scan [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$compute -max [expr {0.50 * $clk_period}] $compute_scan
set_input_delay {*}$compute -min 0 $compute_scan
set_input_delay {*}$fabric -max [expr {0.50 * $hclk_period}] [get_ports {scan_in[7]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[7]}]
set compute_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$compute -max [expr {0.50 * $clk_period}] $compute_scan_out
set_output_delay {*}$compute -min 0 $compute_scan_out
set_output_delay {*}$fabric -max [expr {0.50 * $hclk_period}] [get_ports {scan_out[7]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[7]}]

# compute reset
# rst_n is asynchronous and reaches only the clear pins of the reset synchronizer, so its arrival is bounded by one
# compute period instead of an input delay, and removal is left to the synchronizer.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
# the synchronizer resolves the release of rst_n, so it has no hold bound
set_false_path -hold -from [get_ports rst_n]

# clock-domain crossings
# clk and hclk are asynchronous. Every path between them ends either at the first stage of a synchronizer or at a
# register that loads a held word once the synchronized handshake has shown it stable for at least one receiving
# cycle. Each is bounded by one period of the receiving clock, so a word always settles before it is sampled.

# request into the compute-side synchronizer
set_max_delay -ignore_clock_latency $clk_period -from [get_cells u_ahb.link_req*] -to [get_pins u_link.u_req_sync.u_cell.u_first/D]
# the request synchronizer has no hold relation to hclk
set_false_path -hold -from [get_cells u_ahb.link_req*] -to [get_pins u_link.u_req_sync.u_cell.u_first/D]

# acknowledge into the fabric-side synchronizer
set_max_delay -ignore_clock_latency $hclk_period -from [get_cells u_link.link_ack*] -to [get_pins u_ahb.u_ack_sync.u_cell.u_first/D]
# the acknowledge synchronizer has no hold relation to clk
set_false_path -hold -from [get_cells u_link.link_ack*] -to [get_pins u_ahb.u_ack_sync.u_cell.u_first/D]

# compute reset copy into the fabric-side synchronizer
set_max_delay -ignore_clock_latency $hclk_period -from [get_cells u_rst_sync.u_cell.u_second] -to [get_pins u_ahb.u_core_rst_sync.u_cell.u_first/D]
# the compute reset synchronizer has no hold relation to clk
set_false_path -hold -from [get_cells u_rst_sync.u_cell.u_second] -to [get_pins u_ahb.u_core_rst_sync.u_cell.u_first/D]

# held address, size, write flag and write data, copied once when the synchronized request is first seen
set request_words [get_cells {u_ahb.link_write* u_ahb.link_addr* u_ahb.link_size* u_ahb.link_wdata*}]
set_max_delay -ignore_clock_latency $clk_period -from $request_words -to [get_clocks clk]
# the held request words stay stable from the request until the acknowledge is seen, so they need no hold bound
set_false_path -hold -from $request_words -to [get_clocks clk]

# held read word and response, copied once when the synchronized acknowledge is first seen
set response_words [get_cells {u_link.link_rdata* u_link.link_error*}]
set_max_delay -ignore_clock_latency $hclk_period -from $response_words -to [get_clocks hclk]
# the held response words stay stable from the acknowledge until the request falls, so they need no hold bound
set_false_path -hold -from $response_words -to [get_clocks hclk]
