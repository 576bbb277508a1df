# kit figures and the instances' clock arrival
if {![info exists ::KIT]} { set ::KIT $::env(KIT) }
source [file join [file dirname [info script]] $::KIT.tcl]
source [file join [file dirname [info script]] teq_pair_budget.tcl]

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

# scan_mode is 1 in test, scan_en is 1 while the chains shift
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# drive and load
set_driving_cell -lib_cell $driver_cell -pin $driver_pin [all_inputs]
set_load $port_load [all_outputs]

# every port at half the shift period, counted from its instance's clock
# arrival as in the instance's shift mode
foreach side {west east} {
    # compute side and chains 0 to 6
    port_budget shift clk $side input 0.50 [get_ports [concat "rx_${side}_valid rx_${side}_data*" [lmap chain {0 1 2 3 4 5 6} { string cat scan_${side}_in\[$chain\] }]]]
    port_budget shift clk $side output 0.50 [get_ports [concat "fft_${side}_*" [lmap chain {0 1 2 3 4 5 6} { string cat scan_${side}_out\[$chain\] }]]]

    # fabric side and chain 7
    port_budget shift hclk $side input 0.50 [get_ports "ahb_${side}_sel ahb_${side}_addr* ahb_${side}_trans* ahb_${side}_write ahb_${side}_size* ahb_${side}_wdata* ahb_${side}_ready scan_${side}_in\[7\]"]
    port_budget shift hclk $side output 0.50 [get_ports "ahb_${side}_rdata* ahb_${side}_readyout ahb_${side}_resp scan_${side}_out\[7\]"]
}

# reference into the west instance and out of the east one
port_budget shift clk west input 0.50 [get_ports ref_in_*]
port_budget shift clk east output 0.50 [get_ports ref_out_*]

# shared controls; scan_mode bypasses the reset synchronizers, so rst_n is a
# compute-side input in test
port_budget shift clk west input 0.50 [get_ports {rst_n scan_en scan_mode}]
port_budget shift hclk west input 0.50 [get_ports hresetn]
