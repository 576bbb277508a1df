# kit figures and the instances' clock arrival
if {![info exists ::KIT]} { set ::KIT $::env(KIT) }
source [file join [file dirname [info script]] $::KIT.tcl]
source [file join [file dirname [info script]] teq_pair_budget.tcl]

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

# scan_mode and scan_en are 0 in functional operation
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# drive and load
set_driving_cell -lib_cell $driver_cell -pin $driver_pin [all_inputs]
set_load $port_load [all_outputs]

# Each port keeps its instance's budget, counted as there from the clock
# arrival at the instance's registers: the arrival at the instance's clock
# pin, which the row's tree gives, plus the instance's own insertion delay.
foreach side {west east} {
    # converter samples
    port_budget func clk $side input 0.35 [get_ports "rx_${side}_valid rx_${side}_data*"]

    # fft output
    port_budget func clk $side output 0.45 [get_ports "fft_${side}_*"]

    # ahb-lite
    port_budget func hclk $side input 0.55 [get_ports "ahb_${side}_sel ahb_${side}_addr* ahb_${side}_trans* ahb_${side}_write ahb_${side}_size* ahb_${side}_wdata* ahb_${side}_ready"]
    port_budget func hclk $side output 0.55 [get_ports "ahb_${side}_rdata* ahb_${side}_readyout ahb_${side}_resp"]

    # scan chains, 7 on hclk and the others on clk
    port_budget func clk $side input 0.50 [get_ports [lmap chain {0 1 2 3 4 5 6} { string cat scan_${side}_in\[$chain\] }]]
    port_budget func hclk $side input 0.50 [get_ports "scan_${side}_in\[7\]"]
    port_budget func clk $side output 0.50 [get_ports [lmap chain {0 1 2 3 4 5 6} { string cat scan_${side}_out\[$chain\] }]]
    port_budget func hclk $side output 0.50 [get_ports "scan_${side}_out\[7\]"]
}

# reference into the west instance and out of the east one
port_budget func clk west input 0.50 [get_ports ref_in_*]
port_budget func clk east output 0.50 [get_ports ref_out_*]

# shared controls, held to the west instance, whose clock pins see the same
# arrival as the east one's
port_budget func hclk west input 0.55 [get_ports hresetn]
port_budget func clk west input 0.50 [get_ports {scan_en scan_mode}]

# compute reset
# rst_n is asynchronous in both instances and reaches only their reset
# synchronizers, which leave removal to themselves. The row bounds its wires
# up to the instances' pins by one compute period, and each instance bounds
# its own part as its level does.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n] -to [get_pins {u_west/rst_n u_east/rst_n}]
# the synchronizers resolve the release of rst_n, so it has no hold bound
set_false_path -hold -from [get_ports rst_n]
