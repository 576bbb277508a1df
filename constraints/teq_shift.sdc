# kit figures and the port-budget helper
if {![info exists ::KIT]} { set ::KIT $::env(KIT) }
source [file join [file dirname [info script]] $::KIT.tcl]
source /opt/signoff/sdc.tcl

# compute clock at the shift rate
create_clock -name clk -period $shift_period [get_ports clk]
set_clock_uncertainty -setup $shift_setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks clk]

# fabric clock at the shift rate
create_clock -name hclk -period $shift_period [get_ports hclk]
set_clock_uncertainty -setup $shift_setup_uncertainty [get_clocks hclk]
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

# scan_mode is static and 1 in test, which bypasses the reset synchronizer
set_case_analysis 1 [get_ports scan_mode]
# scan_en is 1 while the chains shift, which also opens the clock gate
set_case_analysis 1 [get_ports scan_en]

# drive and load
set_driving_cell -lib_cell $driver_cell -pin $driver_pin [all_inputs]
set_load $port_load [all_outputs]

set compute [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]
set budget [expr {0.50 * $shift_period}]

# compute-side ports, chains 0 to 6 and the compute reset
set compute_inputs [get_ports {rst_n rx_valid rx_data* ref_in_* scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$compute -max $budget $compute_inputs
set_input_delay {*}$compute -min 0 $compute_inputs
set compute_outputs [get_ports {ref_out_* fft_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$compute -max $budget $compute_outputs
set_output_delay {*}$compute -min 0 $compute_outputs

# fabric-side ports and chain 7
set fabric_inputs [get_ports {ahb_sel ahb_addr* ahb_trans* ahb_write ahb_size* ahb_wdata* ahb_ready hresetn scan_in[7]}]
set_input_delay {*}$fabric -max $budget $fabric_inputs
set_input_delay {*}$fabric -min 0 $fabric_inputs
set fabric_outputs [get_ports {ahb_rdata* ahb_readyout ahb_resp scan_out[7]}]
set_output_delay {*}$fabric -max $budget $fabric_outputs
set_output_delay {*}$fabric -min 0 $fabric_outputs

# clock-domain crossings
# The clocks stay asynchronous in shift. The functional crossings keep the bounds of func mode, at one shift period,
# so that capture from a shifted state never times them as related clocks.

# request into the compute-side synchronizer
set_max_delay -ignore_clock_latency $shift_period -from [get_cells u_ahb.link_req*] -to [get_pins u_link.u_req_sync.u_cell.u_first/D]
# the request synchronizer has no hold relation to hclk
set_false_path -hold -from [get_cells u_ahb.link_req*] -to [get_pins u_link.u_req_sync.u_cell.u_first/D]

# acknowledge into the fabric-side synchronizer
set_max_delay -ignore_clock_latency $shift_period -from [get_cells u_link.link_ack*] -to [get_pins u_ahb.u_ack_sync.u_cell.u_first/D]
# the acknowledge synchronizer has no hold relation to clk
set_false_path -hold -from [get_cells u_link.link_ack*] -to [get_pins u_ahb.u_ack_sync.u_cell.u_first/D]

# compute reset copy, which in shift comes straight from rst_n through the bypass
set_max_delay -ignore_clock_latency $shift_period -from [get_ports rst_n] -to [get_pins u_ahb.u_core_rst_sync.u_cell.u_first/D]
# the bypassed reset has no hold relation to hclk at the fabric-side synchronizer
set_false_path -hold -from [get_ports rst_n] -to [get_pins u_ahb.u_core_rst_sync.u_cell.u_first/D]

# reset synchronizer flops
# scan_mode bypasses u_rst_sync and its two flops are on no chain, so the release of rst_n at their clear and
# preset pins reaches nothing that shift or capture uses and needs no removal bound
set_false_path -hold -from [get_ports rst_n] -to [get_cells {u_rst_sync.u_cell.u_first u_rst_sync.u_cell.u_second}]

# held address, size, write flag and write data
set request_words [get_cells {u_ahb.link_write* u_ahb.link_addr* u_ahb.link_size* u_ahb.link_wdata*}]
set_max_delay -ignore_clock_latency $shift_period -from $request_words -to [get_clocks clk]
# the held request words stay stable from the request until the acknowledge is seen, so they need no hold bound
set_false_path -hold -from $request_words -to [get_clocks clk]

# held read word and response
set response_words [get_cells {u_link.link_rdata* u_link.link_error*}]
set_max_delay -ignore_clock_latency $shift_period -from $response_words -to [get_clocks hclk]
# the held response words stay stable from the acknowledge until the request falls, so they need no hold bound
set_false_path -hold -from $response_words -to [get_clocks hclk]
